`timescale 1ns/1ps

module prp_dsp_model
  import prp_tb_pkg::*;
(
  input  logic         clk_rx,
  output logic [511:0] cap_data,
  output logic         cap_valid,
  input  logic         cap_req
);

  typedef struct {
    int window;        // window of the loaded case
    int start_delay;   // rx cycles from seeing cap_req to word 0
    int gap_word;      // word after which cap_valid drops, -1 for none
    int gap_length;
    int extra_words;   // words sent after word 127
  } plan_t;

  typedef enum int {IDLE, BURST, HOLD} state_t;

  // SETTINGS
  bit    live        = 0;     // set once the block has been reset
  bit    answer      = 1;
  bit    strict      = 1;     // cap_req may fall only after a clean burst, and must then fall
  int    window      = 0;     // window sent when no plan is queued
  int    start_delay = 3;
  int    stop_delay  = 14;    // words sent after cap_req is seen low, at most 14
  bit    idle_random = 1;
  plan_t plans[$];
  longint junk_edge  = 0;     // words sent outside any burst from this rx edge on
  int     junk_count = 0;

  // RECORD
  int     requests  = 0;
  int     complete  = 0;      // bursts of 128 words without a gap
  int     sending   = 0;      // window of the last request
  longint cycle     = 0;
  longint last_word = 0;      // rx edge of the last word sent
  longint burst_start = 0;    // rx edge of the first slot of the last burst

  state_t state     = IDLE;
  int     schedule[$];        // per rx edge: word number, IDLE_SLOT or JUNK_SLOT
  int     stop_left = 0;
  int     words_left = 0;
  bit     stopping  = 0;
  bit     clean     = 0;
  bit     request   = 0;

  localparam int IDLE_SLOT = -1;
  localparam int JUNK_SLOT = -2;

  initial begin
    cap_valid = 0;
    cap_data  = 0;
  end

  function automatic logic [511:0] idle_word();
    logic [511:0] value;
    value = 0;
    if (idle_random)
      for (int i = 0; i < 16; i++)
        value[32*i +: 32] = $urandom;
    return value;
  endfunction

  always @(posedge clk_rx) begin
    cycle++;
    request   = cap_req;
  end

  function automatic void plan_burst(input plan_t burst);
    schedule.delete();
    words_left = 128;
    repeat (burst.start_delay)
      schedule.push_back(IDLE_SLOT);
    for (int w = 0; w < 128; w++) begin
      schedule.push_back(w);
      if (w == burst.gap_word)
        repeat (burst.gap_length)
          schedule.push_back(IDLE_SLOT);
    end
    repeat (burst.extra_words)
      schedule.push_back(JUNK_SLOT);
  endfunction

  // BURST
  // Decisions are taken at the falling edge for the next rising edge, from the
  // cap_req value seen at the last rising edge.
  always @(negedge clk_rx) begin
    int slot;
    plan_t burst;

    if (state == IDLE && request && answer && live) begin
      burst = plans.size() > 0 ? plans.pop_front()
                               : '{window: window, start_delay: start_delay, gap_word: -1, gap_length: 0, extra_words: 0};
      plan_burst(burst);
      requests++;
      burst_start = cycle + 1;
      sending  = burst.window;
      clean    = burst.gap_word < 0;
      stopping = 0;
      state    = BURST;
    end

    if (state == BURST && !request && !stopping) begin
      if (strict && clean && words_left > 0)
        fail($sformatf("cap_req fell during a burst without a gap, %0d words before its end", words_left));
      stopping  = 1;
      stop_left = stop_delay;
    end
    if (state == BURST && stopping) begin
      if (stop_left == 0) begin
        state = HOLD;
      end else begin
        stop_left--;
      end
    end
    if (state == BURST && schedule.size() == 0)
      state = HOLD;

    cap_valid = 0;
    cap_data  = idle_word();
    if (state == BURST) begin
      slot = schedule.pop_front();
      if (slot != IDLE_SLOT) begin
        cap_valid = 1;
        last_word = cycle + 1;
        if (slot >= 0) begin
          cap_data = case_words[128 * sending + slot];
          words_left--;
        end
        if (slot == 127 && clean && !stopping)
          complete++;
      end
    end else if (junk_count > 0 && cycle + 1 >= junk_edge) begin
      cap_valid = 1;
      junk_count--;
    end
    if (state == HOLD) begin
      if (!request)
        state = IDLE;
      else if (strict && cycle - last_word > 400)
        fail($sformatf("cap_req still high %0d rx cycles after the burst", cycle - last_word));
    end
  end

endmodule
