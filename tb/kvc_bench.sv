// Inputs of kvc, driven by the testbench
interface kvc_ports;
  logic clk;
  logic rst_n;
  logic in_valid;
  logic [255:0] in_data;
  logic [15:0] in_tag;
  logic out_ready;
  logic scan_en;
  logic [15:0] scan_in;
endinterface

// Stimulus, checks and tests of the kvc testbench
package kvc_bench;

  import kvc_pkg::*;
  import kvc_model::*;

  localparam int LATENCY_BOUND = PASS_CYCLES + 14;
  localparam int TABLE_CLEAR_CYCLES = 256;
  localparam int SETTLE_CYCLES = 32;
  localparam int DRAIN_LIMIT = 2 * PASS_CYCLES + 400;
  localparam int STALL_LIMIT = 4 * PASS_CYCLES + 2000;
  localparam int MAX_FAILURES = 12;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  localparam int KEY_RANDOM = 0;
  localparam int KEY_NEAR = 1;
  localparam int KEY_EXTREME = 2;
  localparam int KEY_PLANTED = 3;

  localparam int VALUE_RANDOM = 0;
  localparam int VALUE_SCALED = 1;
  localparam int VALUE_BOUNDARY = 2;

  // Outputs of kvc, handed to the testbench by the top module
  typedef struct packed {
    logic in_ready;
    logic out_valid;
    logic irq_ring_low;
    logic [ADDR_BITS-1:0] out_addr;
    logic [BEAT_BITS-1:0] out_data;
  } port_view_t;

  // Inputs as the block saw them in the same cycle
  typedef struct packed {
    logic rst_n;
    logic in_valid;
    logic out_ready;
    logic [TAG_BITS-1:0] in_tag;
    logic [BEAT_BITS-1:0] in_data;
  } input_view_t;

  class codebook_image;
    logic [31:0] centroid [SUBVECTORS * CENTROIDS];
  endclass

  class token_head;
    int layer;
    beat_t beats [8];
  endclass

  // Data
  function automatic beat_t random_beat();
    beat_t data;
    for (int word = 0; word < 8; word++)
      data[32 * word +: 32] = $urandom;
    return data;
  endfunction

  function automatic logic [7:0] saturate(int value);
    if (value > 127)
      value = 127;
    if (value < -128)
      value = -128;
    return value[7:0];
  endfunction

  function automatic logic [7:0] extreme_element();
    int choices [7] = '{-128, 127, -127, 126, 0, -1, 1};
    return saturate(choices[$urandom_range(6)]);
  endfunction

  function automatic logic [31:0] pack_centroid(int e0, int e1, int e2, int e3);
    return {saturate(e3), saturate(e2), saturate(e1), saturate(e0)};
  endfunction

  // Keys of the planted subvectors 0 to 7, matching extreme_codebook
  function automatic logic [31:0] planted_key(int subvector);
    case (subvector)
      0: return pack_centroid(-3, 44, 9, -100);
      1: return pack_centroid(10, 20, 30, 40);
      2: return pack_centroid(-50, 60, -70, 80);
      3: return pack_centroid(33, 33, -33, -33);
      4: return pack_centroid(1, 2, 3, 4);
      5: return pack_centroid(-128, -128, -128, -128);
      6: return pack_centroid(127, 127, 127, 127);
      default: return pack_centroid(-7, 100, -90, 5);
    endcase
  endfunction

  function automatic void make_group(int style, output int values [16]);
    int boundaries [26] = '{0, 7, 8, -8, -9, 14, 15, -16, -17, -18, 29, 30, -33, -34, -35, 59, 60, -67, -68, -69, 119,
                            120, 127, -128, -120, -121};
    if (style == VALUE_SCALED) begin
      int limit = 8 << $urandom_range(5);
      if (limit > 128)
        limit = 128;
      foreach (values[i])
        values[i] = int'($urandom_range(2 * limit - 1)) - limit;
    end else begin
      int peak = boundaries[$urandom_range(25)];
      int range = (peak < 0 ? -peak : peak) / 2;
      foreach (values[i]) begin
        int step = 1 << $urandom_range(4);
        values[i] = int'($urandom_range(2 * range)) - range;
        // Odd multiples of half a step land exactly between two codes at some shift
        if ($urandom_range(1) == 1 && step <= range) begin
          int odd = 2 * int'($urandom_range((range / step - 1) / 2)) + 1;
          values[i] = $urandom_range(1) == 1 ? step * odd : -step * odd;
        end
      end
      values[$urandom_range(15)] = peak;
    end
  endfunction

  function automatic beat_t make_value_beat(int style);
    beat_t data = random_beat();
    if (style == VALUE_RANDOM)
      return data;
    for (int half = 0; half < 2; half++) begin
      int values [16];
      make_group(style, values);
      for (int i = 0; i < 16; i++)
        data[8 * (16 * half + i) +: 8] = saturate(values[i]);
    end
    return data;
  endfunction

  // Codebooks
  function automatic codebook_image random_codebook();
    codebook_image image = new;
    foreach (image.centroid[i])
      image.centroid[i] = $urandom;
    return image;
  endfunction

  // A copy with some one bits cleared, which a memory that ORs its writes would not store
  function automatic codebook_image thinned_codebook(codebook_image source);
    codebook_image image = new;
    foreach (image.centroid[i])
      image.centroid[i] = source.centroid[i] & $urandom & $urandom;
    return image;
  endfunction

  // Ties, extreme distances and nearest centroids at both ends of the groups and halves
  function automatic codebook_image extreme_codebook();
    codebook_image image = new;
    foreach (image.centroid[i])
      image.centroid[i] = {extreme_element(), extreme_element(), extreme_element(), extreme_element()};
    for (int s = 0; s < 8; s++)
      for (int c = 0; c < CENTROIDS; c++)
        image.centroid[s * CENTROIDS + c] = pack_centroid(-128, 127, -128, 127);

    for (int c = 0; c < CENTROIDS; c++)
      image.centroid[c] = pack_centroid(90, -90, 90, -90);

    image.centroid[CENTROIDS + 3] = planted_key(1);
    image.centroid[CENTROIDS + 9] = pack_centroid(11, 20, 32, 40);
    image.centroid[CENTROIDS + 40] = pack_centroid(10, 20, 30, 47);

    image.centroid[2 * CENTROIDS + 5] = planted_key(2);
    image.centroid[2 * CENTROIDS + 13] = planted_key(2);
    image.centroid[2 * CENTROIDS + 4] = pack_centroid(-50, 60, -70, 81);

    image.centroid[3 * CENTROIDS + 20] = pack_centroid(33, 33, -33, -32);
    image.centroid[3 * CENTROIDS + 100] = pack_centroid(33, 33, -33, -34);
    image.centroid[3 * CENTROIDS + 101] = pack_centroid(33, 33, -32, -34);

    image.centroid[4 * CENTROIDS + 31] = pack_centroid(1, 2, 3, 5);
    image.centroid[4 * CENTROIDS + 127] = pack_centroid(1, 2, 3, 5);
    image.centroid[4 * CENTROIDS + 15] = pack_centroid(1, 2, 3, 6);

    for (int c = 0; c < CENTROIDS; c++)
      image.centroid[5 * CENTROIDS + c] = pack_centroid(127, 127, 127, 127);
    image.centroid[5 * CENTROIDS + 77] = pack_centroid(127, 127, 127, 126);
    image.centroid[5 * CENTROIDS + 78] = pack_centroid(127, 127, 126, 127);

    for (int c = 0; c < CENTROIDS; c++)
      image.centroid[6 * CENTROIDS + c] = pack_centroid(-128, -128, -128, -128);

    image.centroid[7 * CENTROIDS + 127] = planted_key(7);
    image.centroid[7 * CENTROIDS + 119] = pack_centroid(-7, 100, -90, 6);
    image.centroid[7 * CENTROIDS + 0] = pack_centroid(-7, 100, -88, 5);
    return image;
  endfunction

  function automatic beat_t codebook_beat(codebook_image image, int address, int pair);
    beat_t data;
    for (int i = 0; i < 8; i++)
      data[32 * i +: 32] = image.centroid[(address / 8) * CENTROIDS + 16 * (address % 8) + 8 * pair + i];
    return data;
  endfunction

  class testbench;

    virtual kvc_ports ports;
    kvc_reference model;
    string test;
    longint cycle;
    longint cycle_limit;
    int failures;

    // Reset as the block sees it, rebuilt from rst_n
    bit sync1;
    bit sync2;
    bit judging;
    int resets;
    longint enter_edge;
    longint leave_edge;
    bit ready_seen;
    longint first_ready_cycle;
    bit input_seen;
    longint first_input_cycle;

    // Handshakes
    bit in_taken;
    bit holding;
    logic [BEAT_BITS-1:0] held_data;
    logic [ADDR_BITS-1:0] held_addr;
    port_view_t view;
    input_view_t applied;
    port_view_t now;
    port_view_t snapshot;
    longint snapshot_cycle;
    int ready_mode;
    int ready_percent;
    bit phases_on;
    bit phases_running;
    bit resets_on;
    bit resets_running;
    bit reset_armed;
    bit stop_sending;
    bit sender_busy;

    // Scoreboard and figures
    longint inputs;
    longint outputs;
    longint last_output_cycle;
    longint ready_low_cycle;
    longint irq_quiet_from;
    longint irq_wait_match;
    longint irq_checks;
    longint held_cycles;
    longint waiting_cycles;
    int timed_latencies;
    int latency_max;
    int latency_min;
    longint admissions [$];

    function new(virtual kvc_ports bench_ports, string test_name);
      ports = bench_ports;
      test = test_name;
      model = new;
      cycle = 0;
      cycle_limit = 60 * PASS_CYCLES + 30000;
      failures = 0;
      sync1 = 1;
      sync2 = 1;
      judging = 0;
      resets = 0;
      enter_edge = -1000000;
      leave_edge = -1000000;
      ready_seen = 0;
      first_ready_cycle = -1;
      input_seen = 0;
      first_input_cycle = -1;
      in_taken = 0;
      holding = 0;
      held_data = '0;
      held_addr = '0;
      view = '0;
      applied = '0;
      now = '0;
      snapshot = '0;
      snapshot_cycle = -1;
      ready_mode = READY_HIGH;
      ready_percent = 100;
      phases_on = 0;
      phases_running = 0;
      resets_on = 0;
      resets_running = 0;
      reset_armed = 0;
      stop_sending = 0;
      sender_busy = 0;
      inputs = 0;
      outputs = 0;
      last_output_cycle = 0;
      ready_low_cycle = -1;
      irq_quiet_from = 64'h7FFF_FFFF_FFFF_FFFF;
      irq_wait_match = 0;
      irq_checks = 0;
      held_cycles = 0;
      waiting_cycles = 0;
      timed_latencies = 0;
      latency_max = 0;
      latency_min = 1000000;
    endfunction

    // Failures and the verdict
    function void fail(string message);
      failures++;
      $display("BENCH FAIL at cycle %0d (%.3f ns): %s", cycle, $realtime, message);
      if (failures >= MAX_FAILURES)
        end_run();
    endfunction

    function void require(bit reached, string what);
      if (!reached)
        fail({"case not reached: ", what});
    endfunction

    function void end_run();
      if (failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d failures in test %s", failures, test);
      $finish;
    endfunction

    // Monitor, once a cycle. Values read here are those of the cycle that ends at the coming rising edge,
    // which is the edge that cycle counts.
    function void edge_seen(port_view_t outputs_now, input_view_t inputs_now);
      bit reset_cycle = !sync2;
      bit entering = sync2 && !sync1;
      bit leaving = !sync2 && sync1;
      cycle = cycle + 1;
      view = outputs_now;
      applied = inputs_now;
      in_taken = 0;
      if (judging)
        check_cycle(reset_cycle);

      sync2 = sync1;
      sync1 = applied.rst_n;
      if (entering)
        enter_reset();
      if (leaving) begin
        leave_edge = cycle;
        ready_seen = 0;
        input_seen = 0;
      end

      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
        end_run();
      end
    endfunction

    // A quarter cycle after the edge, to catch a port that follows an input within the cycle.
    // The tests read the outputs from here too.
    function void take_snapshot(port_view_t outputs_now);
      snapshot = outputs_now;
      now = outputs_now;
      snapshot_cycle = cycle;
    endfunction

    function void drive_ready();
      case (ready_mode)
        READY_HIGH: ports.out_ready = 1;
        READY_LOW: ports.out_ready = 0;
        default: ports.out_ready = $urandom_range(99) < ready_percent;
      endcase
    endfunction

    function void enter_reset();
      model.reset(cycle);
      judging = 1;
      resets++;
      enter_edge = cycle;
      holding = 0;
      irq_quiet_from = cycle;
      irq_wait_match = outputs;
    endfunction

    function void check_cycle(bit reset_cycle);
      longint ended = cycle - 1;

      if ($isunknown(view.in_ready) || $isunknown(view.out_valid) || $isunknown(view.irq_ring_low)) begin
        fail($sformatf("unknown control output: in_ready %b, out_valid %b, irq_ring_low %b", view.in_ready,
                       view.out_valid, view.irq_ring_low));
        return;
      end

      if (reset_cycle) begin
        if (view.in_ready || view.out_valid)
          fail($sformatf("in_ready %b and out_valid %b while the block is in reset", view.in_ready, view.out_valid));
        // The registers take their reset values one edge after the ports close
        if (!view.irq_ring_low && ended > enter_edge)
          fail("irq_ring_low low while the block is in reset");
        holding = 0;
        return;
      end

      // Table clear after reset
      if (view.in_ready && ended - leave_edge < TABLE_CLEAR_CYCLES)
        fail($sformatf("in_ready high %0d cycles after reset, before the table clear can have finished",
                       ended - leave_edge));
      if (view.in_ready && !ready_seen) begin
        ready_seen = 1;
        first_ready_cycle = ended;
      end

      if (snapshot_cycle == ended && snapshot !== view)
        fail("a port output changed in the middle of a cycle");

      // East handshake
      if (holding) begin
        if (!view.out_valid)
          fail("out_valid fell before its beat was taken");
        else if (view.out_data !== held_data || view.out_addr !== held_addr)
          fail($sformatf("waiting output beat changed from %h at %h to %h at %h", held_data, held_addr, view.out_data,
                         view.out_addr));
      end
      holding = view.out_valid && !applied.out_ready;
      held_data = view.out_data;
      held_addr = view.out_addr;
      if (holding)
        held_cycles++;
      if (applied.in_valid && !view.in_ready)
        waiting_cycles++;

      check_irq(ended);

      if (!applied.out_ready)
        ready_low_cycle = ended;
      if (view.out_valid && applied.out_ready)
        take_output();
      if (applied.in_valid && view.in_ready)
        take_input(ended);
    endfunction

    // irq_ring_low is judged only after every request that can move the ring or RING_LOW has settled
    function void check_irq(longint ended);
      bit want;
      if (ended < irq_quiet_from || outputs < irq_wait_match)
        return;
      want = model.ring_low_level();
      irq_checks++;
      if (view.irq_ring_low !== want)
        fail($sformatf("irq_ring_low is %b with %0d pages in the ring and RING_LOW %0d", view.irq_ring_low,
                       model.ring.size(), model.ring_low));
    endfunction

    function void take_output();
      expected_beat_t want;
      if (model.expected.size() == 0) begin
        fail($sformatf("unexpected output beat, addr %h data %h", view.out_addr, view.out_data));
        return;
      end
      want = model.expected.pop_front();
      outputs++;
      last_output_cycle = cycle;
      if (view.out_addr !== want.addr || view.out_data !== want.data) begin
        fail($sformatf("output beat %0d (%s) differs", outputs, want.what));
        show_difference(want);
      end
      if (want.token >= 0 && want.first && want.timed && ready_low_cycle < want.admitted &&
          !(want.part == PART_NOTE && want.data[7:0] == NOTE_MALFORMED)) begin
        int latency = int'(cycle - want.admitted);
        timed_latencies++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency < latency_min)
          latency_min = latency;
        if (latency > LATENCY_BOUND)
          fail($sformatf("token-head %0d took %0d cycles from beat 0 to its first output beat, above %0d", want.token,
                         latency, LATENCY_BOUND));
      end
      if (outputs == irq_wait_match && irq_quiet_from < cycle + SETTLE_CYCLES)
        irq_quiet_from = cycle + SETTLE_CYCLES;
    endfunction

    function void take_input(longint ended);
      if (!input_seen) begin
        input_seen = 1;
        first_input_cycle = ended;
      end
      inputs++;
      in_taken = 1;
      model.accept(applied.in_data, applied.in_tag, cycle);
      while (model.problems.size() > 0)
        fail({"bench fault: ", model.problems.pop_front()});
      if (!applied.in_tag[15] && model.open && model.open_beats == 1)
        admissions.push_back(cycle);
      // A configuration beat waits for the beats ahead of it, so irq_ring_low is judged again only after
      // those and its own notifications have left
      irq_quiet_from = cycle + SETTLE_CYCLES;
      if (applied.in_tag[15] && outputs + model.expected.size() > irq_wait_match)
        irq_wait_match = outputs + model.expected.size();
    endfunction

    function void show_difference(expected_beat_t want);
      logic [BEAT_BITS-1:0] seen = view.out_data;
      int shown = 0;
      $display("  expected addr %h data %h", want.addr, want.data);
      $display("  seen     addr %h data %h", view.out_addr, seen);
      case (want.part)
        PART_INDICES: begin
          for (int s = 0; s < SUBVECTORS && shown < 8; s++)
            if (seen[7 * s +: 7] !== want.data[7 * s +: 7]) begin
              $display("  subvector %0d: index %0d expected, %0d seen", s, want.data[7 * s +: 7], seen[7 * s +: 7]);
              shown++;
            end
          for (int g = 0; g < GROUPS; g++)
            if (seen[224 + 3 * g +: 3] !== want.data[224 + 3 * g +: 3])
              $display("  group %0d: shift %0d expected, %0d seen", g, want.data[224 + 3 * g +: 3],
                       seen[224 + 3 * g +: 3]);
        end
        PART_CODES_LOW, PART_CODES_HIGH: begin
          for (int e = 0; e < 64 && shown < 8; e++)
            if (seen[4 * e +: 4] !== want.data[4 * e +: 4]) begin
              $display("  element %0d: code %0d expected, %0d seen", e + 64 * (want.part - 1),
                       $signed(want.data[4 * e +: 4]), $signed(seen[4 * e +: 4]));
              shown++;
            end
        end
        default: begin
          $display("  kind %0d, layer-head %0d, page %h, fill %0d expected", want.data[7:0], want.data[15:8],
                   want.data[39:16], want.data[44:40]);
          $display("  kind %0d, layer-head %0d, page %h, fill %0d seen", seen[7:0], seen[15:8], seen[39:16],
                   seen[44:40]);
        end
      endcase
    endfunction

    // Input driver. Every task starts and ends at a falling edge.
    function logic [TAG_BITS-1:0] scramble(logic [TAG_BITS-1:0] tag);
      logic [3:0] noise = 4'($urandom);
      if (!tag[15]) begin
        tag[14:11] = noise;
      end else begin
        tag[11] = noise[0];
        tag[10:9] = noise[2:1];
        if (tag[14:12] != CMD_CODEBOOK)
          tag[8] = noise[3];
      end
      return tag;
    endfunction

    task send(beat_t data, logic [TAG_BITS-1:0] tag);
      int waited = 0;
      if (stop_sending)
        return;
      ports.in_data = data;
      ports.in_tag = scramble(tag);
      ports.in_valid = 1;
      do begin
        @(negedge ports.clk);
        waited++;
        if (stop_sending) begin
          ports.in_valid = 0;
          return;
        end
        if (waited > STALL_LIMIT) begin
          fail($sformatf("input beat with tag %h not taken in %0d cycles; %0d output beats due, the last out at cycle %0d",
                         ports.in_tag, STALL_LIMIT, model.expected.size(), last_output_cycle));
          end_run();
        end
      end while (!in_taken);
      ports.in_valid = 0;
    endtask

    task idle(int cycles);
      ports.in_valid = 0;
      repeat (cycles) @(negedge ports.clk);
    endtask

    task pulse_reset(int low_cycles);
      ports.rst_n = 0;
      repeat (low_cycles) @(negedge ports.clk);
      ports.rst_n = 1;
    endtask

    task wait_in_ready();
      while (now.in_ready !== 1'b1)
        @(negedge ports.clk);
    endtask

    task drain();
      longint last_outputs = outputs;
      longint last_progress = cycle;
      ready_mode = READY_HIGH;
      while (model.expected.size() > 0) begin
        @(negedge ports.clk);
        if (outputs != last_outputs) begin
          last_outputs = outputs;
          last_progress = cycle;
        end else if (cycle - last_progress > DRAIN_LIMIT) begin
          fail($sformatf("%0d output beats missing, the next one %s", model.expected.size(), model.expected[0].what));
          model.expected.delete();
        end
      end
    endtask

    // Token-heads
    function beat_t make_key_beat(int beat, int style);
      beat_t data = random_beat();
      for (int sub = 0; sub < 8; sub++) begin
        int s = 8 * beat + sub;
        logic [31:0] key = data[32 * sub +: 32];
        case (style)
          KEY_NEAR: begin
            logic [31:0] near = model.centroid[s * CENTROIDS + $urandom_range(CENTROIDS - 1)];
            for (int e = 0; e < 4; e++)
              key[8 * e +: 8] = saturate(int'($signed(near[8 * e +: 8])) + int'($urandom_range(4)) - 2);
          end
          KEY_EXTREME, KEY_PLANTED: begin
            for (int e = 0; e < 4; e++)
              key[8 * e +: 8] = extreme_element();
            if (style == KEY_PLANTED && s < 8)
              key = planted_key(s);
          end
          default: ;
        endcase
        data[32 * sub +: 32] = key;
      end
      return data;
    endfunction

    function token_head make_token(int layer, int key_style, int value_style);
      token_head token = new;
      token.layer = layer;
      for (int beat = 0; beat < 4; beat++)
        token.beats[beat] = make_key_beat(beat, key_style);
      for (int beat = 0; beat < 4; beat++)
        token.beats[4 + beat] = make_value_beat(value_style);
      return token;
    endfunction

    function token_head fill_token(int layer, int value);
      token_head token = new;
      token.layer = layer;
      for (int beat = 0; beat < 4; beat++)
        token.beats[beat] = make_key_beat(beat, KEY_EXTREME);
      for (int beat = 0; beat < 4; beat++)
        token.beats[4 + beat] = {32{saturate(value)}};
      return token;
    endfunction

    task send_token(token_head token, int gap_percent = 0, int late_beat = -1, int late_cycles = 0);
      for (int beat = 0; beat < 8 && !stop_sending; beat++) begin
        if (beat == late_beat)
          idle(late_cycles);
        else if (gap_percent > 0 && $urandom_range(99) < gap_percent)
          idle($urandom_range(6, 1));
        send(token.beats[beat], token_tag(token.layer, beat));
      end
    endtask

    task send_beats(token_head token, int first, int count);
      for (int beat = first; beat < first + count; beat++)
        send(token.beats[beat], token_tag(token.layer, beat));
    endtask

    // Configuration beats
    task load_codebook(codebook_image image);
      for (int address = 0; address < 256 && !stop_sending; address++)
        for (int pair = 0; pair < 2; pair++)
          send(codebook_beat(image, address, pair), codebook_tag(address, pair));
    endtask

    task load_subvector(codebook_image image, int subvector);
      for (int beat = 0; beat < 16; beat++) begin
        int address = 8 * subvector + (beat * 5) % 8;
        int pair = beat < 8 ? 1 : 0;
        send(codebook_beat(image, address, pair), codebook_tag(address, pair));
      end
    endtask

    task refill_beat(int count_field);
      send(random_beat(), config_tag(CMD_REFILL, 8'(count_field)));
    endtask

    task refill(int pages);
      while (pages > 0) begin
        int count = pages > 8 ? 8 : pages;
        refill_beat(count);
        pages -= count;
      end
    endtask

    // One refill beat with the given pages, from page first on
    task refill_numbered(int first, int count);
      beat_t data = random_beat();
      for (int word = 0; word < count; word++)
        data[32 * word +: PAGE_BITS] = PAGE_BITS'(first + word);
      send(data, config_tag(CMD_REFILL, 8'(count)));
    endtask

    task write_register(int number, logic [ADDR_BITS-1:0] value);
      beat_t data = random_beat();
      data[ADDR_BITS-1:0] = value;
      send(data, config_tag(CMD_REGISTER, 8'(number)));
    endtask

    task clear_table();
      send(random_beat(), config_tag(CMD_CLEAR, 8'($urandom)));
    endtask

    task request_status(bit clear_counters);
      send(random_beat(), config_tag(CMD_STATUS, {7'b0, clear_counters}));
    endtask

    task reserved_command(int command);
      send(random_beat(), config_tag(3'(command), 8'($urandom)));
    endtask

    // Back-pressure patterns
    task ready_phases(bit fixed);
      int step = 0;
      int last_choice = 0;
      phases_running = 1;
      while (phases_on) begin
        int choice = fixed ? step % 5 : $urandom_range(4);
        int span = fixed ? 300 : $urandom_range(400, 60);
        // Two stalls in a row would hold a waiting beat past the bench's stall limit
        if (choice == 1 && last_choice == 1)
          choice = 0;
        last_choice = choice;
        case (choice)
          0: begin
            ready_mode = READY_RANDOM;
            ready_percent = 50;
          end
          1: begin
            ready_mode = READY_LOW;
            span = PASS_CYCLES * 2 + 200;
          end
          2: begin
            ready_mode = READY_RANDOM;
            ready_percent = 85;
          end
          3: begin
            ready_mode = READY_RANDOM;
            ready_percent = 15;
          end
          default: ready_mode = READY_HIGH;
        endcase
        for (int n = 0; n < span && phases_on; n++)
          @(negedge ports.clk);
        step++;
      end
      ready_mode = READY_HIGH;
      phases_running = 0;
    endtask

    task stop_phases();
      phases_on = 0;
      while (phases_running)
        @(negedge ports.clk);
    endtask

    // Resets at random times. No codebook beat may be taken close to one, or its centroids would be unknown.
    task reset_pulses();
      resets_running = 1;
      while (resets_on) begin
        int spacing = $urandom_range(20 * PASS_CYCLES, 8 * PASS_CYCLES);
        for (int n = 0; n < spacing && resets_on; n++)
          @(negedge ports.clk);
        reset_armed = 1;
        while (resets_on && (cycle - model.last_codebook <= PASS_CYCLES + 20 ||
                             (ports.in_valid && ports.in_tag[15] && ports.in_tag[14:12] == CMD_CODEBOOK)))
          @(negedge ports.clk);
        if (resets_on)
          pulse_reset($urandom_range(3, 1));
        reset_armed = 0;
      end
      resets_running = 0;
    endtask

    task stop_resets();
      resets_on = 0;
      while (resets_running)
        @(negedge ports.clk);
    endtask

    // Common steps
    task setup(codebook_image image, int pages);
      repeat (4) @(negedge ports.clk);
      ports.rst_n = 1;
      load_codebook(image);
      refill(pages);
    endtask

    task finish_run();
      stop_resets();
      stop_phases();
      ready_mode = READY_HIGH;
      idle(1);
      drain();
      if (model.open)
        fail("bench fault: the test left a token-head open");
      request_status(0);
      drain();
      idle(64);
      $display("kvc_tb: %0d input beats, %0d output beats, %0d slots, %0d full, %0d cleared, %0d drops, %0d cut, %0d stray",
               inputs, outputs, model.seen_slots, model.seen_full, model.seen_cleared, model.seen_drops,
               model.seen_cuts, model.seen_strays);
      if (model.seen_crossings > 0)
        $display("kvc_tb: %0d pages opened by the next token-head of the layer-head that closed the last, %0d cycles apart at least",
                 model.seen_crossings, model.crossing_gap_min);
      $display("kvc_tb: %0d resets, %0d irq checks, %0d cycles held on the east side, %0d waiting on the west side",
               resets, irq_checks, held_cycles, waiting_cycles);
      if (timed_latencies > 0)
        $display("kvc_tb: latency %0d to %0d cycles over %0d token-heads, bound %0d", latency_min, latency_max,
                 timed_latencies, LATENCY_BOUND);
      if (ready_seen)
        $display("kvc_tb: in_ready rose %0d cycles after the last reset", first_ready_cycle - leave_edge);
      end_run();
    endtask

    task run();
      string problem = check_quantizer();
      if (problem != "")
        fail({"reference model gets the worked example wrong: ", problem});
      if (test == "paging")
        cycle_limit = 320 * PASS_CYCLES + 30000;
      case (test)
        "workload": run_workload();
        "backpressure": run_backpressure();
        "gaps": run_gaps();
        "codebook": run_codebook();
        "extremes": run_extremes();
        "pages": run_pages();
        "clear": run_clear();
        "malformed": run_malformed();
        "reset": run_reset();
        "isolated": run_isolated();
        "mixed": run_mixed();
        "paging": run_paging();
        default: fail({"unknown test ", test});
      endcase
      finish_run();
    endtask

    // Sustained stream for throughput, latency and power
    task run_workload();
      codebook_image book = random_codebook();
      int layers [6] = '{3, 3, 130, 3, 130, 3};
      int steady = 0;
      setup(book, 64);
      write_register(REG_PAGE_BASE, 40'h00_4000_0000);
      write_register(REG_NOTIFY_ADDR, 40'h00_7FFF_FFE0);
      admissions.delete();
      for (int n = 0; n < 48; n++)
        send_token(make_token(layers[n % 6], n % 3 == 0 ? KEY_RANDOM : KEY_NEAR, VALUE_SCALED));
      drain();

      for (int n = 8; n < admissions.size(); n++)
        if (admissions[n] - admissions[n - 1] > steady)
          steady = int'(admissions[n] - admissions[n - 1]);
      require(admissions.size() == 48, "48 admissions in the sustained stream");
      require(model.seen_full == 3, "three pages filled in the sustained stream");
      require(model.seen_crossings >= 1, "a layer-head that fills its page and opens the next with its next token-head");
      if (steady != PASS_CYCLES)
        fail($sformatf("sustained stream admits one token-head every %0d cycles, not %0d", steady, PASS_CYCLES));
      $display("FIGURE lanes %0d", LANES);
      $display("FIGURE cycles_per_token_head %0d", steady);
      $display("FIGURE latency_cycles %0d", latency_max);
    endtask

    // Random back-pressure on the east side: order, duplicates and losses
    task run_backpressure();
      codebook_image book = random_codebook();
      int layers [6] = '{5, 6, 5, 250, 5, 9};
      int timed_before;
      setup(book, 3);
      write_register(REG_NOTIFY_ADDR, 40'hA5_5A5A_5A40);
      phases_on = 1;
      fork
        ready_phases(1);
      join_none
      for (int n = 0; n < 36; n++) begin
        token_head token = make_token(layers[n % 6], KEY_NEAR, VALUE_SCALED);
        case (n)
          9: refill(16);
          14: begin
            send_beats(token, 0, 3);
            token = make_token(7, KEY_RANDOM, VALUE_RANDOM);
          end
          20: request_status(0);
          33: clear_table();
          default: ;
        endcase
        send_token(token);
      end
      stop_phases();
      drain();

      // Notifications of a clear and a status request held by back-pressure
      send_token(make_token(11, KEY_NEAR, VALUE_SCALED));
      send_token(make_token(12, KEY_NEAR, VALUE_SCALED));
      drain();
      ready_mode = READY_LOW;
      clear_table();
      idle(40);
      ready_mode = READY_RANDOM;
      ready_percent = 30;
      request_status(0);
      drain();
      require(model.seen_drops > 0, "drops under back-pressure");
      require(model.seen_full > 0, "a full page under back-pressure");
      require(model.seen_cleared > 0, "a clear under back-pressure");
      require(held_cycles > 500, "output beats held by back-pressure");

      // With the output stalled and both result entries full, beat 0 right behind a codebook beat that is
      // written at once waits outside until an entry is free, and beats 1 to 7 then follow back to back
      refill(8);
      drain();
      ready_mode = READY_LOW;
      send_token(make_token(13, KEY_NEAR, VALUE_SCALED));
      send_token(make_token(14, KEY_NEAR, VALUE_SCALED));
      idle(PASS_CYCLES + 40);
      send(codebook_beat(book, 9, 1), codebook_tag(9, 1));
      timed_before = timed_latencies;
      sender_busy = 1;
      fork
        begin
          send_token(make_token(15, KEY_NEAR, VALUE_SCALED));
          sender_busy = 0;
        end
      join_none
      repeat (200) @(negedge ports.clk);
      ready_mode = READY_HIGH;
      while (sender_busy)
        @(negedge ports.clk);
      drain();
      if (timed_latencies != timed_before + 1)
        fail("beat 0 behind a codebook beat taken with both result entries full; beats 1 to 7 not taken in consecutive cycles");
    endtask

    // Gaps on the west side, late beats
    task run_gaps();
      codebook_image book = random_codebook();
      setup(book, 6);
      write_register(REG_RING_LOW, 3);
      for (int n = 0; n < 10; n++) begin
        idle($urandom_range(20));
        send_token(make_token(20 + n % 3, KEY_NEAR, VALUE_SCALED), 30);
      end

      send_token(make_token(20, KEY_NEAR, VALUE_SCALED), 0, 7, 300 + $urandom_range(400));
      send_token(make_token(23, KEY_NEAR, VALUE_SCALED), 0, 7, 500);
      send_token(make_token(20, KEY_NEAR, VALUE_SCALED));
      send_token(make_token(21, KEY_NEAR, VALUE_SCALED), 0, 1, 400);
      send_token(make_token(22, KEY_NEAR, VALUE_SCALED), 0, 4, 350);
      send_token(make_token(21, KEY_RANDOM, VALUE_RANDOM), 0, 3, 280);

      // Empty the ring, then decide a drop at a late beat 7 and refill just after it
      send_token(make_token(24, KEY_NEAR, VALUE_SCALED), 40);
      send_token(make_token(25, KEY_NEAR, VALUE_SCALED), 40);
      send_token(make_token(26, KEY_NEAR, VALUE_SCALED), 0, 7, PASS_CYCLES + 150);
      refill(2);
      send_token(make_token(26, KEY_NEAR, VALUE_SCALED), 0, 7, 2 * PASS_CYCLES);
      send_token(make_token(26, KEY_NEAR, VALUE_SCALED), 50);
      require(model.seen_drops == 1, "a drop decided at a late beat 7");
    endtask

    // Codebook changes: a thinner codebook over the first, a load behind a running pass, partial loads
    task run_codebook();
      codebook_image first = random_codebook();
      codebook_image second = thinned_codebook(first);
      codebook_image third = random_codebook();
      setup(first, 16);
      for (int n = 0; n < 3; n++)
        send_token(make_token(60 + n, KEY_NEAR, VALUE_SCALED));
      load_codebook(second);
      for (int n = 0; n < 4; n++)
        send_token(make_token(60 + n % 2, KEY_NEAR, VALUE_SCALED));
      load_subvector(third, 3);
      load_subvector(third, 30);
      send_token(make_token(61, KEY_NEAR, VALUE_SCALED));
      send(codebook_beat(first, 0, 1), codebook_tag(0, 1));
      send(codebook_beat(first, 255, 0), codebook_tag(255, 0));
      send_token(make_token(62, KEY_NEAR, VALUE_SCALED));
      send_token(make_token(62, KEY_NEAR, VALUE_SCALED));
      idle(PASS_CYCLES + 40);
      load_codebook(first);
      send_token(make_token(63, KEY_NEAR, VALUE_SCALED));
      require(model.seen_codebook == 3 * 512 + 2 * 16 + 2, "every codebook beat taken");
    endtask

    // Ties, extreme distances and quantizer boundaries
    task run_extremes();
      codebook_image book = extreme_codebook();
      setup(book, 8);
      for (int n = 0; n < 8; n++)
        send_token(make_token(90 + n % 2, n % 2 == 0 ? KEY_PLANTED : KEY_EXTREME, VALUE_BOUNDARY));
      send_token(fill_token(90, -128));
      send_token(fill_token(91, 127));
      send_token(fill_token(90, 0));
      send_token(fill_token(91, -1));
      for (int n = 0; n < 6; n++)
        send_token(make_token(92, KEY_PLANTED, VALUE_BOUNDARY));
    endtask

    // Pages, the free ring and its interrupt, registers
    task run_pages();
      codebook_image book = random_codebook();
      setup(book, 0);
      write_register(REG_PAGE_BASE, 40'hFF_FFFF_F007);
      write_register(REG_NOTIFY_ADDR, 40'h12_3456_789F);
      write_register(3, 40'h55_5555_5555);
      write_register(REG_RING_LOW, 4);

      refill_beat(0);
      send_token(make_token(40, KEY_NEAR, VALUE_SCALED));
      refill_beat(3);
      refill_beat(12);
      send_token(make_token(40, KEY_NEAR, VALUE_SCALED));
      // Beat 7 of the token-head that fills the page comes late, so that the next one asks for its page
      // within a few cycles of the close
      for (int n = 0; n < 17; n++)
        send_token(make_token(41, KEY_NEAR, VALUE_SCALED), 0, n == 15 ? 7 : -1, PASS_CYCLES + 20);
      send_token(make_token(42, KEY_NEAR, VALUE_SCALED));
      for (int n = 0; n < 5; n++)
        send_token(make_token(43 + n, KEY_NEAR, VALUE_SCALED));
      idle(SETTLE_CYCLES + 8);
      require(now.irq_ring_low === 1'b1 && model.ring.size() == 2, "irq_ring_low high with two pages left");
      send_token(make_token(48, KEY_NEAR, VALUE_SCALED));
      send_token(make_token(49, KEY_NEAR, VALUE_SCALED));
      send_token(make_token(50, KEY_NEAR, VALUE_SCALED));
      send_token(make_token(51, KEY_NEAR, VALUE_SCALED));
      request_status(1);
      write_register(REG_RING_LOW, 0);

      // Overfill the ring
      for (int n = 0; n < 33; n++)
        refill_beat(8 + n % 8);
      request_status(0);
      write_register(REG_RING_LOW, 300);
      idle(SETTLE_CYCLES + 8);
      write_register(REG_RING_LOW, 256);
      send_token(make_token(50, KEY_NEAR, VALUE_SCALED));
      write_register(REG_PAGE_BASE, 40'h00_0000_0020);
      send_token(make_token(51, KEY_NEAR, VALUE_SCALED));
      send_token(make_token(40, KEY_NEAR, VALUE_SCALED));
      require(model.seen_full == 1, "a full page");
      require(model.crossing_gap_min <= 16, "a page opened within 16 cycles of the same layer-head closing its last");
      require(model.seen_drops == 3, "three drops");
      require(model.seen_overflow == 8, "eight pages over a full ring");

      // A refill does not wait for earlier token-heads, so one after each token-head of a stream must
      // not slow the stream below one token-head a pass
      drain();
      admissions.delete();
      for (int n = 0; n < 6; n++) begin
        send_token(make_token(52 + n % 2, KEY_NEAR, VALUE_SCALED));
        refill_beat(1 + n % 3);
      end
      drain();
      require(admissions.size() == 6, "six admissions with refills between them");
      for (int n = 1; n < admissions.size(); n++)
        if (admissions[n] - admissions[n - 1] != PASS_CYCLES)
          fail($sformatf("token-head %0d after a refill admitted %0d cycles after the one before, not %0d", n,
                         admissions[n] - admissions[n - 1], PASS_CYCLES));
    endtask

    // Table clears and status requests
    task run_clear();
      codebook_image book = random_codebook();
      token_head partial;
      setup(book, 24);
      for (int n = 0; n < 2; n++)
        send_token(make_token(0, KEY_NEAR, VALUE_SCALED));
      send_token(make_token(255, KEY_NEAR, VALUE_SCALED));
      for (int n = 0; n < 31; n++)
        send_token(make_token(n % 2 == 0 ? 78 : 77, KEY_NEAR, VALUE_SCALED));
      clear_table();
      send_token(make_token(0, KEY_NEAR, VALUE_SCALED));

      partial = make_token(5, KEY_NEAR, VALUE_SCALED);
      send_beats(partial, 0, 4);
      clear_table();
      clear_table();
      send_token(make_token(6, KEY_NEAR, VALUE_SCALED));
      request_status(0);
      send_token(make_token(6, KEY_NEAR, VALUE_SCALED));
      request_status(1);
      request_status(0);
      send_token(make_token(7, KEY_NEAR, VALUE_SCALED));
      write_register(REG_PAGE_BASE, 40'h01_2345_6780);
      send_token(make_token(7, KEY_NEAR, VALUE_SCALED));
      write_register(REG_NOTIFY_ADDR, 40'h00_0000_1000);

      // A register write that cuts a token-head must wait for its MALFORMED notification, which is
      // queued behind the beats of the token-head before it and goes to the old NOTIFY_ADDR
      send_token(make_token(7, KEY_NEAR, VALUE_SCALED));
      partial = make_token(9, KEY_NEAR, VALUE_SCALED);
      send_beats(partial, 0, 3);
      write_register(REG_NOTIFY_ADDR, 40'h00_0000_2000);
      idle(20);
      clear_table();
      request_status(1);
      require(model.seen_cleared == 6, "six pages cleared");
      require(model.seen_full == 1 && model.seen_clear_after_close == 1, "a clear right after a page closed");
    endtask

    // Malformed token-heads and stray beats
    task run_malformed();
      codebook_image book = random_codebook();
      codebook_image other = random_codebook();
      token_head token;
      setup(book, 32);

      // Configuration beat between key beats, then the rest of the token-head
      token = make_token(1, KEY_NEAR, VALUE_SCALED);
      send_beats(token, 0, 2);
      send(codebook_beat(other, 5, 0), codebook_tag(5, 0));
      send_beats(token, 2, 6);
      send_token(make_token(1, KEY_NEAR, VALUE_SCALED));

      // Every kind of configuration beat inside a token-head
      for (int command = 1; command < 8; command++) begin
        token = make_token(2, KEY_NEAR, VALUE_SCALED);
        send_beats(token, 0, command);
        case (command)
          1: refill_beat(1);
          2: write_register(REG_RING_LOW, 20);
          3: clear_table();
          4: request_status(0);
          default: reserved_command(command);
        endcase
      end
      send_token(make_token(2, KEY_NEAR, VALUE_SCALED));

      // Wrong beat numbers and another layer-head
      token = make_token(3, KEY_NEAR, VALUE_SCALED);
      send_beats(token, 0, 2);
      send_beats(token, 3, 1);
      token = make_token(3, KEY_NEAR, VALUE_SCALED);
      send_beats(token, 0, 3);
      send_beats(token, 2, 1);
      token = make_token(3, KEY_NEAR, VALUE_SCALED);
      send_beats(token, 0, 5);
      token.layer = 4;
      send_beats(token, 5, 3);
      send_token(make_token(4, KEY_NEAR, VALUE_SCALED));

      // A cut after every beat position, by beat 0 of the next token-head
      for (int beats = 1; beats < 8; beats++) begin
        token = make_token(beats % 2 == 0 ? 8 : 9, KEY_NEAR, VALUE_SCALED);
        send_beats(token, 0, beats);
        send_token(make_token(8, KEY_NEAR, VALUE_SCALED));
      end

      // A cut while the predecessor's pass drains, and cuts in quick succession
      send_token(make_token(10, KEY_NEAR, VALUE_SCALED));
      token = make_token(10, KEY_NEAR, VALUE_SCALED);
      send_beats(token, 0, 3);
      send_token(make_token(10, KEY_NEAR, VALUE_SCALED));
      for (int n = 0; n < 4; n++) begin
        token = make_token(11 + n, KEY_NEAR, VALUE_SCALED);
        send_beats(token, 0, 1 + n % 2);
      end
      send_token(make_token(11, KEY_NEAR, VALUE_SCALED));
      token = make_token(12, KEY_NEAR, VALUE_SCALED);
      send_beats(token, 0, 1);
      send_beats(token, 0, 1);
      send_beats(token, 0, 7);
      send_beats(token, 0, 8);

      // Stray beats
      token = make_token(13, KEY_NEAR, VALUE_SCALED);
      send_beats(token, 1, 7);
      send_beats(token, 7, 1);
      send_token(token);
      send_beats(token, 4, 1);
      send_token(make_token(13, KEY_NEAR, VALUE_SCALED));

      // Beat 0 right behind a stray beat or a reserved command, while a pass runs, is taken only at the
      // pass's last read, so its beats follow back to back and its latency is held to the bound
      for (int n = 0; n < 3; n++) begin
        string kind = n == 0 ? "a stray beat" : "a reserved command";
        int timed_before;
        drain();
        admissions.delete();
        timed_before = timed_latencies;
        send_token(make_token(14, KEY_NEAR, VALUE_SCALED));
        if (n == 0)
          send_beats(token, 3, 1);
        else
          reserved_command(n == 1 ? 5 : 7);
        send_token(make_token(15, KEY_NEAR, VALUE_SCALED));
        drain();
        if (admissions.size() != 2 || admissions[1] - admissions[0] < PASS_CYCLES)
          fail($sformatf("beat 0 behind %s taken %0d cycles after the running pass's beat 0, before its last read",
                         kind, admissions.size() == 2 ? admissions[1] - admissions[0] : -1));
        else if (timed_latencies != timed_before + 2)
          fail({"beats 1 to 7 behind ", kind, " not taken in consecutive cycles"});
      end

      request_status(1);
      require(model.seen_cuts >= 20, "twenty cut token-heads");
      require(model.seen_strays >= 12, "twelve stray beats");
    endtask

    // Resets alone, in mid-traffic and during a codebook load
    task run_reset();
      codebook_image book = random_codebook();
      codebook_image other = random_codebook();
      setup(book, 20);
      write_register(REG_RING_LOW, 6);
      send_token(make_token(10, KEY_NEAR, VALUE_SCALED));
      send_token(make_token(11, KEY_NEAR, VALUE_SCALED));
      send_token(make_token(10, KEY_NEAR, VALUE_SCALED));
      drain();

      // Alone, with the ports idle. The codebook stays and the pages are gone.
      idle(16);
      pulse_reset(3);
      wait_in_ready();
      request_status(0);
      send_token(make_token(10, KEY_NEAR, VALUE_SCALED));
      refill(4);
      send_token(make_token(10, KEY_NEAR, VALUE_SCALED));
      send_token(make_token(12, KEY_NEAR, VALUE_SCALED));
      drain();
      require(model.seen_drops == 1, "a drop after a reset emptied the ring");

      // In mid-traffic, with in_valid and out_valid high. The waiting beat 0 goes in the first ready cycle.
      refill(8);
      ready_mode = READY_LOW;
      sender_busy = 1;
      fork
        begin
          for (int n = 0; n < 5; n++)
            send_token(make_token(13 + n % 2, KEY_NEAR, VALUE_SCALED));
          sender_busy = 0;
        end
      join_none
      while (!(ports.in_valid && !now.in_ready && now.out_valid))
        @(negedge ports.clk);
      repeat (5) @(negedge ports.clk);
      pulse_reset(2);
      repeat (3) @(negedge ports.clk);
      ready_mode = READY_HIGH;
      while (sender_busy)
        @(negedge ports.clk);
      require(input_seen && first_input_cycle == first_ready_cycle, "a beat taken in the first ready cycle after reset");
      refill(8);
      send_token(make_token(13, KEY_NEAR, VALUE_SCALED));
      drain();

      // A source that offers its beat as soon as it sees in_ready, after a one-cycle pulse
      idle(4);
      pulse_reset(1);
      idle(3);
      wait_in_ready();
      refill(2);
      require(input_seen && first_input_cycle == first_ready_cycle, "a beat offered in the first ready cycle");
      send_token(make_token(14, KEY_NEAR, VALUE_SCALED));
      drain();

      // During a codebook load. Centroids written before the reset stay, the rest keep the old values.
      sender_busy = 1;
      fork
        begin
          load_codebook(other);
          sender_busy = 0;
        end
      join_none
      repeat (150) @(negedge ports.clk);
      pulse_reset(2);
      repeat (2) @(negedge ports.clk);
      stop_sending = 1;
      while (sender_busy)
        @(negedge ports.clk);
      stop_sending = 0;
      idle(1);
      for (int address = 0; address < 256; address++)
        for (int pair = 0; pair < 2; pair++)
          if (!model.known[address][pair])
            send(codebook_beat(other, address, pair), codebook_tag(address, pair));
      refill(4);
      for (int n = 0; n < 3; n++)
        send_token(make_token(15, KEY_NEAR, VALUE_SCALED));
      require(resets == 5, "five resets");
    endtask

    // Isolated token-heads, each checked against the latency bound
    task run_isolated();
      codebook_image book = random_codebook();
      setup(book, 0);
      idle(40);
      pulse_reset(2);
      wait_in_ready();
      refill(6);
      send_token(make_token(30, KEY_NEAR, VALUE_SCALED));
      for (int n = 0; n < 8; n++) begin
        idle(PASS_CYCLES + 60);
        send_token(make_token(31 + n % 6, KEY_NEAR, VALUE_SCALED));
      end
      idle(PASS_CYCLES + 60);
      send_token(make_token(37, KEY_NEAR, VALUE_SCALED));
      idle(3 * PASS_CYCLES);
      require(model.expected.size() == 0, "a lone token-head leaves without more input");
      require(timed_latencies >= 10, "ten isolated token-heads timed");
      require(model.seen_drops == 2, "two isolated drops");
    endtask

    // The two counterexamples of the paging models, at full size
    task run_paging();
      codebook_image book = random_codebook();

      // A refill followed at once by other beats must push all of its pages
      setup(book, 0);
      refill_numbered('h300, 8);
      for (int layer = 0; layer < 8; layer++)
        send_token(make_token(layer, KEY_NEAR, VALUE_SCALED));
      request_status(0);
      refill_numbered('h310, 8);
      request_status(0);
      refill_numbered('h320, 2);
      refill_numbered('h322, 8);
      request_status(0);
      for (int layer = 8; layer < 26; layer++)
        send_token(make_token(layer, KEY_NEAR, VALUE_SCALED));
      drain();
      require(model.seen_slots == 26 && model.seen_drops == 0, "26 token-heads placed from three refills");

      // Pages pushed into a full ring are the ones discarded
      pulse_reset(2);
      wait_in_ready();
      write_register(REG_NOTIFY_ADDR, 40'h00_0010_0000);
      for (int beat = 0; beat < 32; beat++)
        refill_numbered('h100 + 8 * beat, 8);
      request_status(0);
      refill_numbered('h200, 3);
      request_status(0);
      send_token(make_token(0, KEY_NEAR, VALUE_SCALED));
      refill_numbered('h203, 2);
      request_status(1);
      for (int layer = 1; layer < 256; layer++)
        send_token(make_token(layer, KEY_NEAR, VALUE_SCALED));
      clear_table();
      send_token(make_token(0, KEY_NEAR, VALUE_SCALED));
      send_token(make_token(1, KEY_NEAR, VALUE_SCALED));
      request_status(0);
      drain();
      require(model.seen_overflow == 4 && model.seen_cleared == 256 && model.seen_drops == 1,
              "four pages over a full ring, 256 pages cleared and one drop");
    endtask

    // Everything at random, with random back-pressure and resets. +operations=N makes a longer soak.
    task run_mixed();
      codebook_image book = random_codebook();
      int layers [5] = '{1, 2, 3, 40, 200};
      int operations;
      if (!$value$plusargs("operations=%d", operations))
        operations = 60;
      cycle_limit = operations * 2 * PASS_CYCLES + 30000;
      setup(book, 12);
      phases_on = 1;
      resets_on = 1;
      fork
        ready_phases(0);
        reset_pulses();
      join_none
      for (int n = 0; n < operations; n++) begin
        int choice = $urandom_range(99);
        int layer = layers[$urandom_range(4)];
        token_head token = make_token(layer, $urandom_range(1) == 1 ? KEY_NEAR : KEY_RANDOM, VALUE_SCALED);
        if (choice < 50) begin
          send_token(token, $urandom_range(1) == 1 ? 20 : 0);
        end else if (choice < 57) begin
          send_beats(token, 0, $urandom_range(7, 1));
        end else if (choice < 60) begin
          send_beats(token, $urandom_range(7, 1), 1);
        end else if (choice < 68) begin
          refill_beat($urandom_range(15));
        end else if (choice < 73) begin
          int number = $urandom_range(3);
          logic [ADDR_BITS-1:0] value = ADDR_BITS'({$urandom, $urandom});
          if (number == REG_RING_LOW)
            value = 40'($urandom_range(30));
          write_register(number, value);
        end else if (choice < 76) begin
          request_status(1'($urandom));
        end else if (choice < 78) begin
          clear_table();
        end else if (choice < 82 && !reset_armed) begin
          int address = $urandom_range(255);
          int pair = $urandom_range(1);
          send(codebook_beat(random_codebook(), address, pair), codebook_tag(address, pair));
        end else if (choice < 84) begin
          reserved_command($urandom_range(7, 5));
        end else begin
          for (int k = 0; k < 4; k++)
            send_token(make_token(layer, KEY_NEAR, VALUE_SCALED));
        end
        if ($urandom_range(9) == 0)
          idle($urandom_range(300));
      end
      stop_resets();
      send_token(make_token(layers[0], KEY_NEAR, VALUE_SCALED));
      stop_phases();
    endtask

  endclass

endpackage
