# Every regional gate takes its enable from its own flop beside it. The flops compute equal functions, so they
# are kept apart from the merging of equal registers.
setattr -set keep 1 {medora_prp/w:g_*_enable_q} %ci1 {t:$dff} %i
