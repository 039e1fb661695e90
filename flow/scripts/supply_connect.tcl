# Cells added by repair and placement join the supply nets
global_connect
