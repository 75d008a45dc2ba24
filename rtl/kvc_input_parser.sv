// Every beat lands in a one-beat input register, and we raise the in_ready register only when that
// register is sure to be free in the next cycle. Token-head beats are checked against the open
// token-head, beat 0 is admitted when the running pass is about to end and its result entry is free,
// and configuration beats go to the sequencer or the page manager. A beat whose action has to wait
// stays in the input register, and a beat that cuts a token-head is handled a cycle after the cut.
module kvc_input_parser
  import kvc_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [15:0]  in_tag,
  output logic [255:0] beat_data,
  output logic         key_write,
  output logic [1:0]   key_beat,
  output logic         pass_start,
  output logic         pass_entry,
  output logic [7:0]   entry_layer,
  output logic         pass_abort,
  output logic         abort_entry,
  output logic [2:0]   abort_beats,
  output logic         value_write,
  output logic [1:0]   value_beat,
  output logic         value_entry,
  output logic         codebook_write,
  output logic [7:0]   codebook_address,
  output logic         codebook_pair,
  input  logic         codebook_write_ready,
  input  logic         pass_ending,
  input  logic [1:0]   entry_busy,
  output logic         page_request_valid,
  output logic [2:0]   page_request_kind,
  output logic         page_request_entry,
  output logic [7:0]   page_request_layer,
  output logic [7:0]   page_request_argument,
  input  logic         page_request_ready,
  output logic         malformed_event,
  input  logic         page_idle,
  input  logic         table_ready,
  input  logic         packer_idle
);

  // Input register
  logic        held;
  logic        held_config;
  logic [2:0]  command;
  logic [2:0]  beat_number;
  logic [7:0]  argument;
  logic        first_cycle;
  logic        granted;
  logic        continues;
  logic        cut_pending;
  logic [2:0]  expected_beat;
  logic [2:0]  beats_received;

  // Token-head and drain state
  logic        open;
  logic        open_entry;
  logic        next_entry;
  logic        drain_hold;
  logic        pass_ended;
  logic        ready_reg;
  logic        data_load;

  // Held beat
  logic        fresh;
  logic        head_beat;
  logic        stray_beat;
  logic        command_beat;
  logic        codebook_beat;
  logic        refill_beat;
  logic        drained_beat;
  logic        reserved_beat;
  logic        token_request;
  logic        drain_request;
  logic        used;
  logic        held_condition;

  // Offered beat
  logic        take;
  logic        open_now;
  logic        entry_ok;
  logic        admission_ok;
  logic        start_ok;
  logic        offered_head;
  logic        continuing;
  logic        quick;
  logic        hold_next;
  logic        ready_next;

  // Held beat decode
  assign fresh = held & ~cut_pending & ~continues;
  assign head_beat = fresh & ~held_config & (beat_number == 3'd0);
  assign stray_beat = fresh & ~held_config & (beat_number != 3'd0);
  assign command_beat = fresh & held_config;
  assign codebook_beat = command_beat & (command == CMD_CODEBOOK);
  assign refill_beat = command_beat & (command == CMD_REFILL);
  assign drained_beat = command_beat & (command inside {CMD_REGISTER, CMD_CLEAR, CMD_STATUS});
  assign reserved_beat = command_beat & (command > CMD_STATUS);
  assign token_request = held & continues & (beat_number == 3'd7);
  assign drain_request = command_beat & (command inside {CMD_CLEAR, CMD_STATUS});

  // Token-head outputs
  assign pass_start = head_beat & granted;
  assign pass_entry = next_entry;
  assign entry_layer = argument;
  assign key_write = pass_start | (held & continues & ~beat_number[2]);
  assign key_beat = beat_number[1:0];
  assign value_write = held & continues & beat_number[2] & first_cycle;
  assign value_beat = beat_number[1:0];
  assign value_entry = open_entry;
  assign pass_abort = held & cut_pending;
  assign abort_entry = open_entry;
  assign abort_beats = beats_received;

  // Configuration outputs
  assign codebook_write = codebook_beat & granted;
  assign codebook_address = argument;
  assign codebook_pair = beat_number[0];
  assign page_request_valid = token_request | refill_beat | (drained_beat & granted);
  assign page_request_kind = held_config ? command : 3'd0;
  assign page_request_entry = open_entry;
  assign page_request_layer = argument;
  assign page_request_argument = argument;
  assign malformed_event = pass_abort | stray_beat;

  // The beat leaves the input register in this cycle
  assign used = pass_start
              | codebook_write
              | stray_beat
              | reserved_beat
              | (held & continues & (beat_number != 3'd7))
              | (page_request_valid & page_request_ready);

  // A waiting beat is granted one cycle before it acts, which keeps pass_start and codebook_write off
  // the sequencer's combinational pass_ending. Each condition stays true until this parser acts again.
  always_comb begin
    if (head_beat)
      held_condition = start_ok;
    else if (codebook_beat)
      held_condition = codebook_write_ready;
    else
      held_condition = drained_beat & page_idle & packer_idle;
  end

  // Admission
  assign in_ready = ready_reg & ~reset;
  assign take = in_valid & in_ready;
  assign open_now = open | pass_start;
  assign entry_ok = ~entry_busy[next_entry] & table_ready & ~drain_hold;
  assign admission_ok = pass_ending & entry_ok;

  // A beat 0 that is already inside starts one cycle after it is granted, so it needs pass_ending from
  // the cycle before, or its first read could meet the last read of the running pass.
  assign start_ok = pass_ended & entry_ok;

  // Offered tag, kept to a few gates because in_tag arrives late in the cycle
  assign offered_head = ~in_tag[15] & (in_tag[10:8] == 3'd0);
  assign continuing = open_now & ~in_tag[15] & (in_tag[10:8] == expected_beat) & (in_tag[7:0] == argument);

  // A beat is quick when it is sure to leave the input register in the cycle after its transfer, so
  // the next beat can follow at once. Outside a token-head the next beat may be a beat 0, so a beat
  // that ends no token-head is quick only while a beat 0 could be admitted as well; otherwise in_ready
  // falls for a cycle and the offered tag decides, as when nothing transfers.
  always_comb begin
    if (open_now)
      quick = continuing & (expected_beat != 3'd7);
    else if (~in_tag[15])
      quick = offered_head ? start_ok : admission_ok;
    else if (in_tag[14:12] == CMD_CODEBOOK)
      quick = codebook_write_ready & admission_ok;
    else
      quick = (in_tag[14:12] > CMD_STATUS) & admission_ok;
  end

  // Clears and status requests block the input until page manager and packer are idle again
  assign hold_next = (drain_hold & ~(page_idle & packer_idle))
                   | (page_request_valid & page_request_ready & drain_request);

  // When nothing transfers, the beat on the port is held stable by the source, so its tag decides.
  // Beat 0 must wait outside until admission, because its transfer starts the latency count.
  always_comb begin
    if (take)
      ready_next = quick;
    else
      ready_next = (~held | used) & (open_now | admission_ok | (in_valid & ~offered_head));
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_reg <= 1'b0;
      data_load <= 1'b0;
      held <= 1'b0;
      held_config <= 1'b0;
      command <= '0;
      beat_number <= '0;
      argument <= '0;
      first_cycle <= 1'b0;
      granted <= 1'b0;
      continues <= 1'b0;
      cut_pending <= 1'b0;
      expected_beat <= '0;
      beats_received <= '0;
      open <= 1'b0;
      open_entry <= 1'b0;
      next_entry <= 1'b0;
      drain_hold <= 1'b0;
      pass_ended <= 1'b0;
    end else begin
      ready_reg <= ready_next & table_ready & ~hold_next;
      data_load <= ready_next & table_ready & ~hold_next;
      first_cycle <= take;
      granted <= take ? quick : (held & ~used & held_condition);
      drain_hold <= hold_next;
      pass_ended <= pass_ending;
      next_entry <= next_entry ^ pass_start;
      if (pass_start)
        open_entry <= next_entry;

      if (take) begin
        held <= 1'b1;
        held_config <= in_tag[15];
        command <= in_tag[14:12];
        beat_number <= in_tag[10:8];
        argument <= in_tag[7:0];
        expected_beat <= in_tag[10:8] + 3'd1;
        continues <= continuing;
        cut_pending <= open_now & ~continuing;
        open <= continuing & (expected_beat != 3'd7);
      end else begin
        held <= held & ~used;
        cut_pending <= 1'b0;
        open <= open_now;
      end

      if (take & open_now & ~continuing)
        beats_received <= expected_beat;
    end
  end

  // The data register loads whenever in_ready is high, with or without in_valid, so in_valid stays off
  // its 256 enables. A held beat that is still needed keeps in_ready low, so nothing is lost. The
  // enable has its own copy of the ready register to keep the load off the in_ready port path.
  always_ff @(posedge clk) begin
    if (data_load)
      beat_data <= in_data;
  end

  // Checks
  // From power-up the registers hold any value until the reset has acted, so the checks start
  // only after a cycle of reset. checks_armed feeds nothing but the checks, and synthesis drops it.
  bit checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  no_overwrite: assert property (@(posedge clk) disable iff (reset | ~checks_armed)
    in_ready |-> (~held | used));
  free_entry: assert property (@(posedge clk) disable iff (reset | ~checks_armed)
    pass_start |-> ~entry_busy[next_entry]);

endmodule
