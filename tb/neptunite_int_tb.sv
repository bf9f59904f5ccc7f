`timescale 1ns/1ps

module neptunite_int_tb;

  localparam int LANES = 2;
  localparam int CHANNELS = LANES + 1;
  localparam int ARRIVAL = LANES;
  localparam int CELLS = 64;
  localparam int SLOTS = 16;
  localparam int QUEUE_DEPTH = 4;
  localparam int READY_LOW_CREDIT = 3;      // cycles of arrival pos_ready low after which no credit may return
  localparam int BOUNDARY_LIMIT = 108;      // thermostat's 100 cycles, plus loading the scale and the first record
  localparam int OUT_CREDIT_LIMIT = 15;
  localparam int LATENCY_LIMIT = 9;         // accepted force beat to position beat, without stalls
  localparam int NO_CREDIT_STOP = 32'h7fff_ffff;
  localparam int MAX_FAILURES = 5;
  localparam int STALL_LIMIT = 20000;       // cycles without any transfer
  localparam longint CYCLE_LIMIT = 2000000;
  localparam real CFG_PERIOD = 10.0;
  localparam real SETTLE_TIME = 300.0;      // two configuration transfers with margin
  localparam int RING_RELEASE_EDGES = 4;    // cfg_clk edges after cfg_rst_n rises that still see the ring in reset
  localparam int RING_RESET_EDGES = 11;     // cfg_clk edges of a usual ring reset pulse
  localparam int RING_RESET_MIN_EDGES = 4;  // shortest ring reset that the interface allows
  localparam int STATUS_TRIES = 72;         // core resets of status_reset
  localparam real STATUS_SWEEP_STEP = 0.85; // ns between the rst_n falls of consecutive tries
  localparam int STATUS_STEPS = 2;          // steps before each core reset
  localparam int STATUS_REFERENCE_EDGES = 64; // cfg_clk edges from the partial to the edge that the sweep starts at
  localparam logic [15:0] STATUS_S_INIT = 16'h5a3c;
  localparam logic [63:0] STATUS_OTHERS = 64'h0000_0040_0000_0000;

  // CLOCKS

  real period = 0.941;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  realtime clk_edge_time = 0.0;
  realtime cfg_edge_time = 0.0;

  initial begin : core_clock
    real high_time;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.941;
    high_time = $floor(period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period - high_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  // The ring clock starts off the core clock's grid, as it would between two free-running sources
  initial begin : ring_clock
    #3.3;
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // DEVICE UNDER TEST

  logic [LANES-1:0] force_valid = '0;
  logic [LANES-1:0] force_ready;
  logic [24*LANES-1:0] force_x = '0;
  logic [24*LANES-1:0] force_y = '0;
  logic [24*LANES-1:0] force_z = '0;
  logic [CHANNELS-1:0] pos_valid;
  logic [CHANNELS-1:0] pos_ready = '0;
  logic [32*CHANNELS-1:0] pos_x;
  logic [32*CHANNELS-1:0] pos_y;
  logic [32*CHANNELS-1:0] pos_z;
  logic [4*CHANNELS-1:0] pos_type;
  logic [16*CHANNELS-1:0] pos_id;
  logic [6*CHANNELS-1:0] pos_cell;
  logic [4*CHANNELS-1:0] pos_slot;
  logic [LANES-1:0] pos_emigrant;
  logic [CHANNELS-1:0] pos_dropped;
  logic pos_step_end;
  logic mig_in_valid = 1'b0;
  logic [211:0] mig_in_data = '0;
  logic mig_in_parity = 1'b0;
  logic mig_in_credit;
  logic mig_in_link_up;
  logic mig_out_valid;
  logic [211:0] mig_out_data;
  logic mig_out_parity;
  logic mig_out_credit = 1'b0;
  logic mig_out_link_up;
  logic [63:0] energy_partial;
  logic energy_partial_valid;
  logic [63:0] energy_sum = '0;
  logic energy_sum_valid = 1'b0;
  logic [7:0] cfg_in_data = '0;
  logic cfg_in_frame = 1'b0;
  logic [7:0] cfg_out_data;
  logic cfg_out_frame;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  neptunite_int dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .cfg_clk              (cfg_clk),
    .cfg_rst_n            (cfg_rst_n),
    .force_valid          (force_valid),
    .force_ready          (force_ready),
    .force_x              (force_x),
    .force_y              (force_y),
    .force_z              (force_z),
    .pos_valid            (pos_valid),
    .pos_ready            (pos_ready),
    .pos_x                (pos_x),
    .pos_y                (pos_y),
    .pos_z                (pos_z),
    .pos_type             (pos_type),
    .pos_id               (pos_id),
    .pos_cell             (pos_cell),
    .pos_slot             (pos_slot),
    .pos_emigrant         (pos_emigrant),
    .pos_dropped          (pos_dropped),
    .pos_step_end         (pos_step_end),
    .mig_in_valid         (mig_in_valid),
    .mig_in_data          (mig_in_data),
    .mig_in_parity        (mig_in_parity),
    .mig_in_credit        (mig_in_credit),
    .mig_in_link_up       (mig_in_link_up),
    .mig_out_valid        (mig_out_valid),
    .mig_out_data         (mig_out_data),
    .mig_out_parity       (mig_out_parity),
    .mig_out_credit       (mig_out_credit),
    .mig_out_link_up      (mig_out_link_up),
    .energy_partial       (energy_partial),
    .energy_partial_valid (energy_partial_valid),
    .energy_sum           (energy_sum),
    .energy_sum_valid     (energy_sum_valid),
    .cfg_in_data          (cfg_in_data),
    .cfg_in_frame         (cfg_in_frame),
    .cfg_out_data         (cfg_out_data),
    .cfg_out_frame        (cfg_out_frame),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // CASE CONTENTS

  typedef struct {
    int step;
    logic [6:0] address;
    logic [15:0] data;
  } register_line_t;

  typedef struct {
    int step;
    logic [211:0] record;
    logic parity;
  } migrant_t;

  typedef struct {
    logic [211:0] record;
    logic [1:0] flags;
    bit seen;
  } expected_t;

  typedef struct {
    int id;
    longint accepted;
    int step;
  } flight_t;

  register_line_t config_lines[$];
  register_line_t read_lines[$];
  migrant_t arrival_lines[$];
  logic [71:0] force_table[longint];
  expected_t expected_table[longint];
  longint expected_keys[$];
  logic [63:0] partial_table[int];
  logic [15:0] scale_table[int];
  logic [63:0] others_table[int];
  int emigrant_total[int];
  int step_count = 0;
  int measure_step = 0;

  // BENCH STATE

  string test_name = "";
  string case_path = "";
  int unsigned seed = 1;
  int unsigned random_state = 32'h2545_f491;
  bit random_mode = 1'b0;
  bit early_arrivals = 1'b0;

  longint cycle = 0;
  longint last_progress = 0;
  int fail_count = 0;
  int run_generation = 0;

  bit outputs_judged = 1'b0;
  bit core_in_reset = 1'b1;
  int core_reset_edges = 0;
  bit run_active = 1'b0;
  bit junk_mode = 1'b0;
  bit load_on_link_up = 1'b0;
  longint first_credit_cycle = -1;
  longint first_load_cycle = -1;

  int current_step = 0;
  int sums_sent = 0;
  int partials_seen = 0;
  logic [63:0] last_partial = '0;
  realtime partial_time = 0.0;

  int cell_map[CELLS][SLOTS];
  int cell_count[CELLS];
  int next_map[CELLS][SLOTS];
  logic [SLOTS-1:0] next_mask[CELLS];
  bit next_dropped[CELLS];

  int lane_order[LANES][$];
  int lane_offered[LANES];
  int lane_accepted[LANES];
  int lane_received[LANES];
  bit lane_offering[LANES];
  flight_t lane_flight[LANES][$];
  int step_forces = 0;
  int step_accepted = 0;
  bit forces_allowed = 1'b0;
  bit step_end_taken = 1'b0;
  longint step_end_cycle = 0;
  bit prompt_offer = 1'b0;
  bit force_hold = 1'b0;
  int force_reserve[LANES];                 // last beats of a lane held back while the bench works inside the step
  bit force_throttle = 1'b0;

  migrant_t send_queue[$];
  int send_index = 0;
  migrant_t arrival_flight[$];
  int arrivals_taken = 0;
  int arrivals_released = -1;
  bit late_release = 1'b0;
  int in_credits = 0;
  int in_sent = 0;
  int in_returned = 0;
  int arrival_ready_low = 0;

  int out_given = 0;
  int out_used = 0;
  int out_available = 0;
  bit credit_hold = 1'b0;
  int credit_limit = 4;
  int credit_gap = 0;
  int credit_wait = 0;
  int credit_stop = NO_CREDIT_STOP;         // total of mig_out credits given at most

  int emigrants_seen = 0;
  bit emigrant_done[int];

  bit sum_request = 1'b0;
  bit sum_request_real = 1'b0;
  logic [63:0] sum_value = '0;
  logic sum_real = 1'b0;
  longint sum_cycle[int];
  longint first_accept_cycle[int];
  longint last_lane_beat_cycle[int];

  bit held[CHANNELS];
  logic [127:0] held_fields[CHANNELS];
  longint stall_cycle[LANES];
  bit ready_hold[CHANNELS];
  int latency_max = 0;
  int beats_total = 0;
  int arrivals_total = 0;
  int emigrants_total = 0;
  int drops_total = 0;
  int packets_total = 0;
  int latency_beats = 0;
  longint deferred_keys[$];

  // Ring host and model of the shadow registers
  typedef struct {
    logic [7:0] header;
    logic [7:0] command;
    logic [15:0] data;
    int length;                 // bytes sent; a packet shorter than 4 is cut short
    int check;                  // 0 none, 1 shadow model, 2 given value
    logic [15:0] expected;
    logic [15:0] mask;
  } packet_t;

  typedef struct {
    logic frame;
    logic [7:0] data;
    bit lenient;
  } ring_byte_t;

  packet_t ring_batch[$];
  ring_byte_t ring_tx[$];
  logic [31:0] ring_returns[$];
  bit ring_busy = 1'b0;
  bit cfg_in_lenient = 1'b0;
  logic [15:0] shadow_model[128];
  bit shadow_flag = 1'b0;
  bit shadow_disturbed = 1'b0;
  realtime ring_release_time = 0.0;

  bit ring_judged = 1'b0;
  bit ring_in_reset = 1'b1;
  int ring_reset_edges = 0;
  int ring_release_edges = 0;
  bit expect_frame = 1'b0;
  logic [7:0] expect_data = '0;
  logic [7:0] expect_raw = '0;
  bit expect_any_data = 1'b0;
  bit expect_lenient = 1'b0;
  bit ring_stale = 1'b0;                    // a stream already under way when the ring left reset
  logic frame_previous = 1'b0;
  int in_position = 0;
  bit packet_target = 1'b0;
  bit packet_read = 1'b0;
  int out_position = 0;
  logic [31:0] out_packet = '0;

  // Steps of the scenario actions
  int stop_step = 0;
  int burst_step = 0;
  int core_resets = 0;
  int boundary_step = 0;
  int ring_stage_step[3];
  packet_t reset_writes[$];                 // ring writes made while the core is in reset

  // HELPERS

  function automatic void fail(string what);
    $display("BENCH FAIL: cycle %0d (%0.3f ns) step %0d: %s", cycle, $realtime, current_step, what);
    fail_count++;
    if (fail_count >= MAX_FAILURES) begin
      $display("BENCH FAIL: stopped after %0d failures", fail_count);
      $finish;
    end
  endfunction

  function automatic longint key(int step, int id);
    return (longint'(step) << 16) | (longint'(id) & 64'hffff);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic logic [211:0] junk_record();
    return 212'({next_random(), next_random(), next_random(), next_random(), next_random(), next_random(), next_random()});
  endfunction

  function automatic logic [5:0] cell_of(logic [211:0] record);
    return {record[29:28], record[61:60], record[93:92]};
  endfunction

  function automatic int ones(logic [SLOTS-1:0] mask);
    int count = 0;
    for (int s = 0; s < SLOTS; s++) count += mask[s];
    return count;
  endfunction

  function automatic logic [127:0] beat_fields(int channel);
    logic flag = (channel < LANES) ? pos_emigrant[channel] : pos_step_end;
    return {pos_x[32*channel +: 32], pos_y[32*channel +: 32], pos_z[32*channel +: 32],
            pos_type[4*channel +: 4], pos_id[16*channel +: 16], pos_cell[6*channel +: 6],
            pos_slot[4*channel +: 4], pos_dropped[channel], flag};
  endfunction

  function automatic bit has_config(int step);
    foreach (config_lines[i])
      if (config_lines[i].step == step) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit has_reads(int step);
    foreach (read_lines[i])
      if (read_lines[i].step == step) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit lanes_drained();
    for (int l = 0; l < LANES; l++)
      if (lane_received[l] != lane_order[l].size()) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int arrival_count(int step);
    int count = 0;
    foreach (arrival_lines[i])
      if (arrival_lines[i].step == step) count++;
    return count;
  endfunction

  // CASE FILE

  task automatic read_case();
    int fd;
    bit understood;
    int step = 0;
    int line_number = 0;
    bit finished = 1'b0;
    string line;
    byte letter;
    logic [211:0] record;
    logic [63:0] wide;
    logic [31:0] first, second, third, fourth;
    logic [15:0] scale;

    fd = $fopen(case_path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open case file %s", case_path));
      $finish;
    end
    while (!finished && $fgets(line, fd) > 0) begin
      line_number++;
      letter = line.getc(0);
      if (line_number == 1 && letter == "#") continue;
      understood = 1'b0;
      case (letter)
        "C": begin
          understood = $sscanf(line, "C %h %h", first, second) == 2;
          config_lines.push_back('{step, first[6:0], second[15:0]});
        end
        "L": begin
          understood = $sscanf(line, "L %h %h", record, first) == 2 && step == 0;
          arrival_lines.push_back('{0, record, first[0]});
        end
        "S": begin
          understood = $sscanf(line, "S %h %h %h %h", first, scale, wide, second) == 4 && first == step + 1;
          step = first;
          scale_table[step] = scale;
          others_table[step] = wide;
          emigrant_total[step] = 0;
          if (second[0]) measure_step = step;
        end
        "F": begin
          understood = $sscanf(line, "F %h %h %h %h", first, second, third, fourth) == 4 && step > 0;
          force_table[key(step, first)] = {second[23:0], third[23:0], fourth[23:0]};
        end
        "A": begin
          understood = $sscanf(line, "A %h %h", record, first) == 2 && step > 0;
          arrival_lines.push_back('{step, record, first[0]});
        end
        "E": begin
          understood = $sscanf(line, "E %h %h %h", first, record, second) == 3 && step > 0;
          expected_table[key(step, first)] = '{record, second[1:0], 1'b0};
          expected_keys.push_back(key(step, first));
          if (second[0]) emigrant_total[step]++;
        end
        "P": begin
          understood = $sscanf(line, "P %h", wide) == 1 && step > 0;
          partial_table[step] = wide;
        end
        "N": begin
          understood = $sscanf(line, "N %h %h", first, second) == 2;
          read_lines.push_back('{step, first[6:0], second[15:0]});
        end
        "X": begin
          understood = 1'b1;
          finished = 1'b1;
        end
        default: understood = 1'b0;
      endcase
      if (!understood) fail($sformatf("%s line %0d not understood: %s", case_path, line_number, line));
    end
    $fclose(fd);
    if (!finished) fail($sformatf("%s has no end line", case_path));
    step_count = step;
    if (step_count == 0) fail($sformatf("%s has no step", case_path));
    for (int s = 1; s <= step_count; s++)
      if (!partial_table.exists(s)) fail($sformatf("%s gives no partial for step %0d", case_path, s));
    if (fail_count > 0) $finish;
  endtask

  // CORE SIDE: MONITOR AND DRIVERS

  task automatic begin_run();
    run_generation++;
    run_active = 1'b1;
    current_step = 0;
    sums_sent = 0;
    partials_seen = 0;
    for (int c = 0; c < CELLS; c++) begin
      cell_count[c] = 0;
      next_mask[c] = '0;
      next_dropped[c] = 1'b0;
    end
    for (int l = 0; l < LANES; l++) begin
      lane_order[l].delete();
      lane_flight[l].delete();
      lane_offered[l] = 0;
      lane_accepted[l] = 0;
      lane_received[l] = 0;
      lane_offering[l] = 1'b0;
      stall_cycle[l] = -1;
    end
    for (int ch = 0; ch < CHANNELS; ch++) held[ch] = 1'b0;
    step_forces = 0;
    step_accepted = 0;
    forces_allowed = 1'b0;
    step_end_taken = 1'b0;
    send_queue.delete();
    send_index = 0;
    arrival_flight.delete();
    arrivals_taken = 0;
    arrivals_released = -1;
    in_credits = 0;
    in_sent = 0;
    in_returned = 0;
    arrival_ready_low = 0;
    out_given = 0;
    out_used = 0;
    out_available = 0;
    credit_wait = 0;
    credit_stop = NO_CREDIT_STOP;
    reserve_lanes(0);
    emigrants_seen = 0;
    emigrant_done.delete();
    sum_request = 1'b0;
    deferred_keys.delete();
    sum_cycle.delete();
    first_accept_cycle.delete();
    last_lane_beat_cycle.delete();
    foreach (expected_table[k]) expected_table[k].seen = 1'b0;
    first_credit_cycle = -1;
    first_load_cycle = -1;
    if (load_on_link_up) begin
      foreach (arrival_lines[i])
        if (arrival_lines[i].step == 0) send_queue.push_back(arrival_lines[i]);
      arrivals_released = 0;
      load_on_link_up = 1'b0;
    end
  endtask

  task automatic watch_core_reset();
    if (outputs_judged) begin
      if (mig_in_link_up != mig_out_link_up)
        fail($sformatf("mig_in_link_up %b and mig_out_link_up %b differ", mig_in_link_up, mig_out_link_up));
      if (!mig_in_link_up && (force_ready != 0 || pos_valid != 0 || mig_in_credit || mig_out_valid || energy_partial_valid))
        fail($sformatf("handshake output high while the links are down: force_ready %b pos_valid %b mig_in_credit %b mig_out_valid %b energy_partial_valid %b",
                       force_ready, pos_valid, mig_in_credit, mig_out_valid, energy_partial_valid));
    end
    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        core_reset_edges = 0;
        run_active = 1'b0;
      end
      core_reset_edges++;
      if (core_reset_edges >= 5) begin
        outputs_judged = 1'b1;
        if (mig_in_link_up || mig_out_link_up)
          fail($sformatf("link-up outputs still high %0d edges after rst_n fell", core_reset_edges));
      end
    end else if (core_in_reset) begin
      if (outputs_judged && mig_in_link_up) begin
        core_in_reset = 1'b0;
        begin_run();
      end
    end else if (!mig_in_link_up) begin
      fail("link-up outputs fell without a core reset");
    end
  endtask

  task automatic watch_forces();
    for (int l = 0; l < LANES; l++) begin
      if (force_valid[l] && !force_ready[l]) stall_cycle[l] = cycle;
      if (force_ready[l] && lane_accepted[l] >= lane_order[l].size())
        fail($sformatf("force_ready[%0d] high with no atom left on the lane (%0d of %0d accepted)",
                       l, lane_accepted[l], lane_order[l].size()));
      if (force_valid[l] && force_ready[l] && lane_offering[l]) begin
        lane_flight[l].push_back('{lane_order[l][lane_accepted[l]], cycle, current_step});
        if (!first_accept_cycle.exists(current_step)) begin
          first_accept_cycle[current_step] = cycle;
          if (prompt_offer && !force_throttle && cycle - step_end_cycle > BOUNDARY_LIMIT)
            fail($sformatf("first force beat of step %0d accepted %0d cycles after the step-end beat, offered from the first cycle",
                           current_step, cycle - step_end_cycle));
        end
        lane_accepted[l]++;
        step_accepted++;
        lane_offering[l] = 1'b0;
        last_progress = cycle;
      end
    end
  endtask

  task automatic claim_slot(int cell_index, int slot, int id, string source);
    if (next_mask[cell_index][slot])
      fail($sformatf("%s: atom %04x given slot %0d of cell %0d, already held by atom %04x",
                     source, id, slot, cell_index, next_map[cell_index][slot]));
    next_mask[cell_index][slot] = 1'b1;
    next_map[cell_index][slot] = id;
  endtask

  task automatic lane_beat(int l);
    flight_t entry;
    expected_t expected;
    longint k;
    int latency;
    logic [31:0] x = pos_x[32*l +: 32];
    logic [31:0] y = pos_y[32*l +: 32];
    logic [31:0] z = pos_z[32*l +: 32];
    logic [3:0] kind = pos_type[4*l +: 4];
    logic [15:0] id = pos_id[16*l +: 16];
    logic [5:0] cell_index = pos_cell[6*l +: 6];
    logic [3:0] slot = pos_slot[4*l +: 4];
    logic emigrant = pos_emigrant[l];
    logic dropped = pos_dropped[l];

    if (lane_flight[l].size() == 0) begin
      fail($sformatf("pos_valid[%0d] with no accepted force beat outstanding (atom %04x)", l, id));
      return;
    end
    entry = lane_flight[l].pop_front();

    // Sampled just before edge cycle, so the beat was first offered after edge cycle - 1. A beat counts for the
    // latency figure only if its lane saw no stall from its acceptance on. The ports show a stall as pos_ready low,
    // as force_ready low while the bench offers the lane's next beat, which is how a stalled pipeline backs up, or
    // as a lost claim after the lane's last force beat (watch_lost_claims). A stall before the acceptance can leave
    // a skid full while the lane streams on, which adds a cycle to such a beat. The limit keeps room for that.
    latency = int'(cycle - 1 - entry.accepted);
    if (stall_cycle[l] < entry.accepted) begin
      latency_beats++;
      if (latency > latency_max) latency_max = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("lane %0d atom %04x offered %0d cycles after its force beat at cycle %0d with no stall, limit %0d",
                       l, id, latency, entry.accepted, LATENCY_LIMIT));
    end
    if (id != entry.id[15:0]) begin
      fail($sformatf("lane %0d position beat carries atom %04x, the force beat accepted at cycle %0d was for atom %04x",
                     l, id, entry.accepted, entry.id));
      return;
    end
    k = key(entry.step, entry.id);
    if (!expected_table.exists(k)) begin
      fail($sformatf("no expected record for atom %04x after step %0d", id, entry.step));
      return;
    end
    expected = expected_table[k];
    if (expected_table[k].seen) fail($sformatf("second position beat for atom %04x in step %0d", id, entry.step));
    expected_table[k].seen = 1'b1;
    if (x != expected.record[31:0] || y != expected.record[63:32] || z != expected.record[95:64])
      fail($sformatf("lane %0d atom %04x position %08x %08x %08x, expected %08x %08x %08x",
                     l, id, x, y, z, expected.record[31:0], expected.record[63:32], expected.record[95:64]));
    if (kind != expected.record[171:168])
      fail($sformatf("lane %0d atom %04x type %h, expected %h", l, id, kind, expected.record[171:168]));
    if (cell_index != cell_of(expected.record))
      fail($sformatf("lane %0d atom %04x cell %0d, expected %0d", l, id, cell_index, cell_of(expected.record)));
    if (emigrant != expected.flags[0] || dropped != expected.flags[1])
      fail($sformatf("lane %0d atom %04x emigrant %b dropped %b, expected %b %b",
                     l, id, emigrant, dropped, expected.flags[0], expected.flags[1]));
    if ((emigrant || dropped) && slot != 0)
      fail($sformatf("lane %0d atom %04x emigrant or dropped with slot %0d", l, id, slot));
    if (!emigrant && !dropped) claim_slot(int'(cell_index), int'(slot), int'(id), $sformatf("lane %0d", l));
    if (dropped && !emigrant) begin
      next_dropped[cell_index] = 1'b1;
      drops_total++;
    end
  endtask

  task automatic arrival_beat();
    migrant_t migrant;
    longint k;
    logic [31:0] x = pos_x[32*ARRIVAL +: 32];
    logic [31:0] y = pos_y[32*ARRIVAL +: 32];
    logic [31:0] z = pos_z[32*ARRIVAL +: 32];
    logic [3:0] kind = pos_type[4*ARRIVAL +: 4];
    logic [15:0] id = pos_id[16*ARRIVAL +: 16];
    logic [5:0] cell_index = pos_cell[6*ARRIVAL +: 6];
    logic [3:0] slot = pos_slot[4*ARRIVAL +: 4];
    logic dropped = pos_dropped[ARRIVAL];

    if (arrival_flight.size() == 0) begin
      fail($sformatf("arrival beat for atom %04x with no arrival outstanding", id));
      return;
    end
    migrant = arrival_flight.pop_front();
    if (id != migrant.record[211:196]) begin
      fail($sformatf("arrival beat carries atom %04x, the oldest arrival outstanding is atom %04x", id, migrant.record[211:196]));
      return;
    end
    if (x != migrant.record[31:0] || y != migrant.record[63:32] || z != migrant.record[95:64] ||
        kind != migrant.record[171:168] || cell_index != cell_of(migrant.record))
      fail($sformatf("arrival beat of atom %04x: position %08x %08x %08x type %h cell %0d, sent %08x %08x %08x type %h cell %0d",
                     id, x, y, z, kind, cell_index, migrant.record[31:0], migrant.record[63:32], migrant.record[95:64],
                     migrant.record[171:168], cell_of(migrant.record)));
    if (migrant.parity != current_step[0])
      fail($sformatf("arrival of atom %04x with parity %0d stored in step %0d, before the swap", id, migrant.parity, current_step));
    if (dropped && slot != 0) fail($sformatf("dropped arrival of atom %04x with slot %0d", id, slot));
    k = key(current_step, id);
    if (!expected_table.exists(k)) k = key(migrant.step, id);
    if (migrant.step > 0 && expected_table.exists(k)) begin
      if (expected_table[k].flags[1] != dropped)
        fail($sformatf("arrival of atom %04x dropped %b, expected %b", id, dropped, expected_table[k].flags[1]));
      expected_table[k].seen = 1'b1;
    end
    if (dropped) begin
      next_dropped[cell_index] = 1'b1;
      drops_total++;
    end else claim_slot(int'(cell_index), int'(slot), int'(id), "arrival");
  endtask

  task automatic step_end_beat();
    int count;
    longint k;
    bit waiting;

    if (beat_fields(ARRIVAL) != 128'h1 || pos_dropped[ARRIVAL])
      fail($sformatf("step-end beat with fields not zero: %h", beat_fields(ARRIVAL)));
    if (sums_sent != current_step + 1)
      fail($sformatf("step-end beat before the energy_sum of step %0d", current_step));
    foreach (arrival_flight[i])
      if (arrival_flight[i].parity == current_step[0])
        fail($sformatf("step-end beat of step %0d before the arrival of atom %04x", current_step, arrival_flight[i].record[211:196]));
    for (int c = 0; c < CELLS; c++) begin
      count = ones(next_mask[c]);
      if (next_mask[c] != SLOTS'((1 << count) - 1))
        fail($sformatf("cell %0d holds slots %b after step %0d, not 0 to %0d", c, next_mask[c], current_step, count - 1));
      if (next_dropped[c] && count != SLOTS)
        fail($sformatf("an atom was dropped from cell %0d, which holds only %0d atoms", c, count));
    end

    // Every expected atom reported, arrivals still held at the queue head aside
    foreach (deferred_keys[i])
      if (!expected_table[deferred_keys[i]].seen)
        fail($sformatf("no beat for atom %04x of step %0d", deferred_keys[i][15:0], deferred_keys[i] >> 16));
    deferred_keys.delete();
    foreach (expected_keys[i]) begin
      k = expected_keys[i];
      if ((k >> 16) == current_step && !expected_table[k].seen) begin
        waiting = 1'b0;
        foreach (arrival_flight[j])
          if (arrival_flight[j].record[211:196] == k[15:0]) waiting = 1'b1;
        if (waiting) deferred_keys.push_back(k);
        else fail($sformatf("no beat for atom %04x of step %0d", k[15:0], current_step));
      end
    end

    // Swap
    for (int c = 0; c < CELLS; c++) begin
      cell_count[c] = ones(next_mask[c]);
      for (int s = 0; s < SLOTS; s++) cell_map[c][s] = next_map[c][s];
      next_mask[c] = '0;
      next_dropped[c] = 1'b0;
    end
    current_step++;
    step_forces = 0;
    step_accepted = 0;
    for (int l = 0; l < LANES; l++) begin
      lane_order[l].delete();
      for (int c = l; c < CELLS; c += LANES)
        for (int s = 0; s < cell_count[c]; s++) lane_order[l].push_back(cell_map[c][s]);
      lane_offered[l] = 0;
      lane_accepted[l] = 0;
      lane_received[l] = 0;
      step_forces += lane_order[l].size();
    end
    forces_allowed = current_step <= step_count;
    force_throttle = 1'b0;
    step_end_taken = 1'b0;
    emigrants_seen = 0;
    emigrant_done.delete();
    if (forces_allowed)
      for (int l = 0; l < LANES; l++)
        foreach (lane_order[l][i])
          if (!force_table.exists(key(current_step, lane_order[l][i])))
            fail($sformatf("atom %04x is in the current buffer of step %0d but the case has no force for it",
                           lane_order[l][i], current_step));
  endtask

  // Once a lane's last force beat is in, a claim lost at the S stage stalls it with no sign at its own ports. The
  // lane's oldest beat is then overdue, and the winner shows in the same cycle as a new position beat of another
  // channel into the same bank, or for an emigrant as a mig_out beat or a missing credit.
  task automatic watch_lost_claims();
    flight_t head;
    expected_t expected;
    bit lost;
    for (int l = 0; l < LANES; l++) begin
      if (lane_flight[l].size() == 0) continue;
      head = lane_flight[l][0];
      if (cycle - 8 < head.accepted || (pos_valid[l] && !held[l])) continue;
      if (!expected_table.exists(key(head.step, head.id))) continue;
      expected = expected_table[key(head.step, head.id)];
      lost = 1'b0;
      if (expected.flags[0]) begin
        lost = mig_out_valid || out_available == 0;
      end else begin
        for (int ch = 0; ch < CHANNELS; ch++)
          if (ch != l && pos_valid[ch] && !held[ch] && !(ch < LANES && pos_emigrant[ch]) &&
              !(ch == ARRIVAL && pos_step_end) && pos_cell[6*ch +: 2] == cell_of(expected.record)[1:0])
            lost = 1'b1;
      end
      if (lost) stall_cycle[l] = cycle;
    end
  endtask

  task automatic watch_positions();
    bit valid;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      valid = pos_valid[ch];
      if (held[ch]) begin
        if (!valid) fail($sformatf("pos_valid[%0d] withdrawn before pos_ready", ch));
        else if (beat_fields(ch) != held_fields[ch])
          fail($sformatf("position beat on channel %0d changed while stalled: %h, was %h", ch, beat_fields(ch), held_fields[ch]));
      end
      if (valid && !held[ch]) begin
        if (ch < LANES) lane_beat(ch);
        else if (pos_step_end) step_end_beat();
        else arrival_beat();
      end
      if (valid && pos_ready[ch]) begin
        last_progress = cycle;
        beats_total++;
        if (ch < LANES) begin
          lane_received[ch]++;
          last_lane_beat_cycle[current_step] = cycle;
        end else if (pos_step_end) begin
          step_end_taken = 1'b1;
          step_end_cycle = cycle;
          prompt_offer = forces_allowed && !force_hold && !random_mode && step_forces > 0;
        end else begin
          arrivals_taken++;
          arrivals_total++;
        end
      end
      held[ch] = valid && !pos_ready[ch];
      held_fields[ch] = beat_fields(ch);
      if (ch < LANES && !pos_ready[ch]) stall_cycle[ch] = cycle;
    end
  endtask

  task automatic emigrant_beat();
    logic [15:0] id = mig_out_data[211:196];
    longint k = key(current_step, id);
    if (mig_out_parity != current_step[0])
      fail($sformatf("emigrant %04x sent with parity %0d in step %0d", id, mig_out_parity, current_step));
    if (!expected_table.exists(k) || !expected_table[k].flags[0]) begin
      fail($sformatf("mig_out beat for atom %04x, which is not an emigrant of step %0d", id, current_step));
    end else if (emigrant_done.exists(id)) begin
      fail($sformatf("emigrant %04x sent twice", id));
    end else begin
      if (mig_out_data != expected_table[k].record)
        fail($sformatf("emigrant %04x record %h, expected %h", id, mig_out_data, expected_table[k].record));
      emigrant_done[id] = 1'b1;
      emigrants_seen++;
      emigrants_total++;
    end
  endtask

  task automatic watch_migration();
    if (mig_in_valid) begin
      in_sent++;
      if (first_load_cycle < 0) first_load_cycle = cycle;
      last_progress = cycle;
    end
    if (mig_in_credit) begin
      in_returned++;
      in_credits++;
      if (first_credit_cycle < 0) first_credit_cycle = cycle;
      if (in_returned > QUEUE_DEPTH + in_sent)
        fail($sformatf("mig_in_credit with no free queue entry: %0d credits returned for %0d beats", in_returned, in_sent));
      if (in_returned > QUEUE_DEPTH && arrival_ready_low >= READY_LOW_CREDIT)
        fail($sformatf("mig_in_credit after arrival pos_ready was low for %0d cycles", arrival_ready_low));
      last_progress = cycle;
    end
    if (mig_out_valid) begin
      if (out_available == 0) fail("mig_out_valid without a credit");
      else out_available--;
      out_used++;
      emigrant_beat();
      last_progress = cycle;
    end
    if (mig_out_credit) out_available++;
    arrival_ready_low = pos_ready[ARRIVAL] ? 0 : arrival_ready_low + 1;
  endtask

  task automatic watch_energy();
    logic [63:0] expected;
    if (energy_partial_valid) begin
      last_progress = cycle;
      if (partials_seen != current_step) begin
        fail($sformatf("energy_partial_valid again in step %0d", current_step));
      end else begin
        for (int l = 0; l < LANES; l++)
          if (lane_accepted[l] != lane_order[l].size())
            fail($sformatf("energy_partial_valid before lane %0d integrated its atoms (%0d of %0d)",
                           l, lane_accepted[l], lane_order[l].size()));
        if (current_step > 0 && emigrants_seen != emigrant_total[current_step])
          fail($sformatf("energy_partial_valid after %0d of %0d emigrants", emigrants_seen, emigrant_total[current_step]));
        // The load and a step past the case integrate no atom, and the case gives no partial for either
        expected = (current_step == 0 || current_step > step_count) ? 64'h0 : partial_table[current_step];
        if (energy_partial != expected)
          fail($sformatf("energy_partial %016x, expected %016x", energy_partial, expected));
        last_partial = energy_partial;
        partials_seen++;
        partial_time = $realtime;
      end
    end
    if (energy_sum_valid && sum_real) begin
      sum_cycle[sums_sent] = cycle;
      sums_sent++;
    end
  endtask

  task automatic drive_reset_inputs();
    begin
      if (junk_mode && !rst_n) begin
        force_valid <= '1;
        force_x <= 48'({next_random(), next_random()});
        force_y <= 48'({next_random(), next_random()});
        force_z <= 48'({next_random(), next_random()});
        for (int ch = 0; ch < CHANNELS; ch++) pos_ready[ch] <= ready_hold[ch] ? 1'b0 : chance(50);
        if (!mig_in_link_up) begin
          mig_in_valid <= chance(50);
          mig_in_data <= junk_record();
          mig_in_parity <= chance(50);
          mig_out_credit <= chance(50);
          energy_sum_valid <= chance(20);
          energy_sum <= {next_random(), next_random()};
        end else begin
          mig_in_valid <= 1'b0;
          mig_out_credit <= 1'b0;
          energy_sum_valid <= 1'b0;
        end
      end else begin
        force_valid <= '0;
        pos_ready <= '0;
        mig_in_valid <= 1'b0;
        mig_out_credit <= 1'b0;
        energy_sum_valid <= 1'b0;
      end
      sum_real <= 1'b0;
    end
  endtask

  // Idle inputs carry random data, so that a field used without its valid shows up in the results
  task automatic drive_forces();
    logic [71:0] values;
    for (int l = 0; l < LANES; l++) begin
      if (lane_offering[l]) continue;
      if (forces_allowed && step_end_taken && !force_hold && lane_offered[l] < lane_order[l].size() - force_reserve[l] &&
          !(random_mode && chance(25)) && !(force_throttle && cycle % 4 != 0)) begin
        values = force_table[key(current_step, lane_order[l][lane_offered[l]])];
        force_valid[l] <= 1'b1;
        force_x[24*l +: 24] <= values[71:48];
        force_y[24*l +: 24] <= values[47:24];
        force_z[24*l +: 24] <= values[23:0];
        lane_offering[l] = 1'b1;
        lane_offered[l]++;
      end else begin
        force_valid[l] <= 1'b0;
        force_x[24*l +: 24] <= 24'(next_random());
        force_y[24*l +: 24] <= 24'(next_random());
        force_z[24*l +: 24] <= 24'(next_random());
      end
    end
  endtask

  task automatic drive_arrivals();
    migrant_t migrant;
    if (send_index < send_queue.size() && in_credits > 0 && !(random_mode && chance(30))) begin
      migrant = send_queue[send_index];
      send_index++;
      mig_in_valid <= 1'b1;
      mig_in_data <= migrant.record;
      mig_in_parity <= migrant.parity;
      in_credits--;
      arrival_flight.push_back(migrant);
    end else begin
      mig_in_valid <= 1'b0;
      mig_in_data <= junk_record();
      mig_in_parity <= chance(50);
    end
  endtask

  task automatic drive_credits();
    mig_out_credit <= 1'b0;
    if (credit_wait > 0) begin
      credit_wait--;
    end else if (!credit_hold && out_given - out_used < credit_limit && out_given < credit_stop &&
                 !(random_mode && chance(50))) begin
      mig_out_credit <= 1'b1;
      out_given++;
      credit_wait = credit_gap;
    end
  endtask

  task automatic drive_energy();
    if (sum_request) begin
      energy_sum_valid <= 1'b1;
      energy_sum <= sum_value;
      sum_real <= sum_request_real;
      sum_request = 1'b0;
    end else begin
      energy_sum_valid <= 1'b0;
      energy_sum <= {next_random(), next_random()};
      sum_real <= 1'b0;
    end
  endtask

  task automatic drive_ready();
    bit ready;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      ready = random_mode ? chance(65) : 1'b1;
      if (ready_hold[ch]) ready = 1'b0;
      pos_ready[ch] <= ready;
    end
  endtask

  // Outputs are sampled just before each rising edge, and inputs change just after it
  always @(posedge clk) begin : core_side
    clk_edge_time = $realtime;
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: cycle limit %0d reached", CYCLE_LIMIT));
      $finish;
    end
    if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles", STALL_LIMIT));
      $finish;
    end
    watch_core_reset();
    if (run_active) begin
      watch_forces();
      watch_lost_claims();
      watch_positions();
      watch_migration();
      watch_energy();
      drive_forces();
      drive_arrivals();
      drive_credits();
      drive_energy();
      drive_ready();
    end else begin
      drive_reset_inputs();
    end
  end

  // Handshake outputs may change on a rising clock edge only, also when rst_n falls between edges
  always @(force_ready or pos_valid or mig_in_credit or mig_in_link_up or mig_out_valid or mig_out_link_up or energy_partial_valid)
    if (outputs_judged && $realtime != clk_edge_time)
      fail($sformatf("handshake output changed at %0t ps, between clock edges", $realtime));

  always @(cfg_out_frame or cfg_out_data)
    if (ring_judged && $realtime != cfg_edge_time)
      fail($sformatf("ring output changed at %0t ps, between cfg_clk edges", $realtime));

  // RING SIDE: MONITOR AND DRIVER

  task automatic ring_watch_reset();
    if (!cfg_rst_n) begin
      if (!ring_in_reset) begin
        ring_in_reset = 1'b1;
        ring_reset_edges = 0;
      end
      ring_reset_edges++;
      ring_release_edges = 0;
      if (ring_reset_edges >= 4) ring_judged = 1'b1;
    end else if (ring_in_reset) begin
      ring_release_edges++;
      if (ring_release_edges > RING_RELEASE_EDGES) begin
        ring_in_reset = 1'b0;
        ring_stale = cfg_in_frame && frame_previous;
      end
    end
  endtask

  task automatic ring_check_output();
    if (!ring_judged) return;
    if (!cfg_rst_n && ring_reset_edges <= 3) begin
      out_position = 0;
      return;
    end
    if (cfg_out_frame != expect_frame) begin
      fail($sformatf("cfg_out_frame %b, expected %b", cfg_out_frame, expect_frame));
    end else if (!cfg_out_frame && cfg_out_data != 8'h00) begin
      fail($sformatf("cfg_out_data %02x with cfg_out_frame low", cfg_out_data));
    end else if (cfg_out_frame && !expect_any_data && cfg_out_data != expect_data &&
                 !(expect_lenient && cfg_out_data == expect_raw)) begin
      fail($sformatf("cfg_out_data %02x, expected %02x", cfg_out_data, expect_data));
    end
    if (cfg_out_frame) begin
      out_packet = {out_packet[23:0], cfg_out_data};
      out_position++;
      if (out_position == 4) begin
        packets_total++;
        ring_returns.push_back(out_packet);
        out_position = 0;
        last_progress = cycle;
      end
    end else begin
      out_position = 0;
    end
  endtask

  // Expected output, one cycle on, for the byte the engine takes at this edge
  task automatic ring_expect_next();
    logic [7:0] data = cfg_in_data;
    expect_any_data = 1'b0;
    expect_lenient = 1'b0;
    expect_raw = data;
    if (ring_in_reset || (ring_stale && cfg_in_frame)) begin
      expect_frame = 1'b0;
      expect_data = 8'h00;
      in_position = 0;
      return;
    end
    ring_stale = 1'b0;
    expect_frame = cfg_in_frame;
    expect_data = data;
    if (!cfg_in_frame) begin
      in_position = 0;
      return;
    end
    case (in_position)
      0: begin
        packet_target = !data[7] && data[6:0] == 0;
        if (!data[7]) expect_data = (data[6:0] != 0) ? {1'b0, data[6:0] - 7'd1} : 8'h80;
        expect_lenient = cfg_in_lenient;
      end
      1: packet_read = data[7];
      default: expect_any_data = packet_target && packet_read;
    endcase
    in_position = (in_position + 1) % 4;
  endtask

  always @(posedge cfg_clk) begin : ring_side
    ring_byte_t next;
    cfg_edge_time = $realtime;
    ring_watch_reset();
    ring_check_output();
    ring_expect_next();
    frame_previous = cfg_in_frame;
    if (ring_tx.size() > 0) begin
      next = ring_tx.pop_front();
      cfg_in_frame <= next.frame;
      cfg_in_data <= next.data;
      cfg_in_lenient <= next.lenient;
    end else begin
      cfg_in_frame <= 1'b0;
      cfg_in_data <= 8'h00;
      cfg_in_lenient <= 1'b0;
    end
  end

  // RING HOST

  function automatic packet_t write_packet(logic [6:0] address, logic [15:0] data);
    return '{8'h00, {1'b0, address}, data, 4, 0, 16'h0000, 16'h0000};
  endfunction

  function automatic packet_t read_packet(logic [6:0] address);
    return '{8'h00, {1'b1, address}, 16'h0000, 4, 1, 16'h0000, 16'h0000};
  endfunction

  function automatic packet_t given_read(logic [6:0] address, logic [15:0] value, logic [15:0] mask);
    return '{8'h00, {1'b1, address}, 16'h0000, 4, 2, value, mask};
  endfunction

  function automatic bit shadow_address(logic [6:0] address);
    return address <= 7'h07 || (address >= 7'h10 && address <= 7'h2f);
  endfunction

  function automatic void model_write(logic [6:0] address, logic [15:0] data);
    logic [15:0] mask = 16'hffff;
    if (address == 7'h00) mask = 16'h003f;
    if (address == 7'h07) mask = 16'h0001;
    if (address >= 7'h20 && address <= 7'h2f) mask = 16'h0fff;
    if (shadow_address(address)) begin
      shadow_model[address] = data & mask;
      shadow_flag = 1'b0;
    end else if (address == 7'h08) begin
      shadow_flag = 1'b1;
    end
  endfunction

  // Value and compared bits of a register as the shadow model knows it
  function automatic void model_read(logic [6:0] address, output logic [15:0] value, output logic [15:0] mask);
    value = 16'h0000;
    mask = 16'hffff;
    if (shadow_address(address)) value = shadow_model[address];
    else if (address == 7'h08) value = {15'h0, shadow_flag};
    else if (address == 7'h09 || (address >= 7'h41 && address <= 7'h43)) mask = 16'h0000;
    else if (address == 7'h40) begin
      value = {15'h0, shadow_flag};
      mask = 16'h0001;
    end
  endfunction

  function automatic int ring_push_batch();
    int whole = 0;
    logic [31:0] bytes;
    foreach (ring_batch[i]) begin
      bytes = {ring_batch[i].header, ring_batch[i].command, ring_batch[i].data};
      for (int b = 0; b < ring_batch[i].length; b++)
        ring_tx.push_back('{1'b1, bytes[31 - 8*b -: 8], ring_batch[i].length < 4});
      if (ring_batch[i].length < 4) ring_tx.push_back('{1'b0, 8'h00, 1'b0});
      else whole++;
    end
    return whole;
  endfunction

  task automatic ring_finish_batch(int whole, string label);
    int waited = 0;
    int index = 0;
    packet_t packet;
    logic [15:0] value;
    logic [15:0] expected;
    logic [15:0] mask;
    logic [6:0] address;

    while (ring_returns.size() < whole) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > 8 * whole + 40) begin
        fail($sformatf("%s: %0d of %0d ring packets came back", label, ring_returns.size(), whole));
        break;
      end
    end
    while (ring_tx.size() > 0) @(negedge cfg_clk);
    repeat (2) @(negedge cfg_clk);

    // Packets act in ring order, so the model follows the batch in order
    foreach (ring_batch[i]) begin
      packet = ring_batch[i];
      if (packet.length < 4) continue;
      if (index >= ring_returns.size()) break;
      value = ring_returns[index][15:0];
      index++;
      if (packet.header != 8'h00) continue;
      address = packet.command[6:0];
      if (!packet.command[7]) begin
        model_write(address, packet.data);
      end else if (packet.check != 0) begin
        if (packet.check == 1) model_read(address, expected, mask);
        else begin
          expected = packet.expected;
          mask = packet.mask;
        end
        if ((value & mask) != (expected & mask))
          fail($sformatf("%s: register %02x reads %04x, expected %04x (bits %04x)", label, address, value, expected, mask));
      end
    end
    ring_batch.delete();
  endtask

  task automatic ring_run_batch(string label);
    int whole;
    while (ring_busy) @(negedge cfg_clk);
    ring_busy = 1'b1;
    ring_returns.delete();
    whole = ring_push_batch();
    ring_finish_batch(whole, label);
    ring_busy = 1'b0;
  endtask

  task automatic ring_read_all(string label);
    for (int a = 0; a < 7'h10; a++)
      if (a != 7'h09) ring_batch.push_back(read_packet(a[6:0]));
    for (int a = 7'h10; a <= 7'h2f; a++) ring_batch.push_back(read_packet(a[6:0]));
    ring_batch.push_back(read_packet(7'h0a));
    ring_batch.push_back(read_packet(7'h0f));
    ring_batch.push_back(read_packet(7'h30));
    ring_batch.push_back(read_packet(7'h3f));
    ring_batch.push_back(read_packet(7'h40));
    ring_batch.push_back(read_packet(7'h44));
    ring_batch.push_back(read_packet(7'h7f));
    ring_run_batch(label);
  endtask

  // Ring reset alone, low on low_edges rising edges of cfg_clk, with a packet offered while in reset and an access
  // in the first cycle after it ends. With stale_stream set, two packets start one edge early, so that the marker
  // is already high when the ring is usable. Neither may be taken or forwarded, and the access follows once the
  // marker has fallen.
  task automatic pulse_ring_reset(packet_t first_access, bit sum_inside, bit stale_stream, int low_edges,
                                  string label);
    int whole;
    logic [63:0] stale_bytes;
    while (ring_busy) @(negedge cfg_clk);
    ring_busy = 1'b1;
    @(posedge cfg_clk);
    #(CFG_PERIOD * 0.37);
    cfg_rst_n = 1'b0;
    // Forces held for this reset now trickle in at a quarter rate, so that the reset spans the integration
    if (force_hold && !has_config(current_step)) begin
      force_throttle = 1'b1;
      force_hold = 1'b0;
    end
    for (int a = 0; a < 128; a++) shadow_model[a] = 16'h0000;
    shadow_flag = 1'b0;
    shadow_disturbed = 1'b1;
    repeat (2) @(posedge cfg_clk);
    #1.0;
    ring_tx.push_back('{1'b1, 8'h00, 1'b0});
    ring_tx.push_back('{1'b1, 8'h00, 1'b0});
    ring_tx.push_back('{1'b1, 8'h00, 1'b0});
    ring_tx.push_back('{1'b1, 8'h15, 1'b0});
    if (sum_inside) send_sum(last_partial + others_table[current_step], 1'b1);
    repeat (low_edges - 2) @(posedge cfg_clk);
    #(CFG_PERIOD * 0.61);
    cfg_rst_n = 1'b1;
    ring_release_time = $realtime;
    if (ring_reset_edges != low_edges)
      fail($sformatf("%s: cfg_rst_n low on %0d cfg_clk edges, meant %0d", label, ring_reset_edges, low_edges));
    if (stale_stream) begin
      repeat (RING_RELEASE_EDGES - 2) @(posedge cfg_clk);
      #1.0;
      stale_bytes = {8'h00, 8'h06, 8'h0b, 8'had, 8'h00, 8'h08, 8'h00, 8'h01};
      for (int b = 0; b < 8; b++) ring_tx.push_back('{1'b1, stale_bytes[63 - 8*b -: 8], 1'b0});
      ring_tx.push_back('{1'b0, 8'h00, 1'b0});
    end else begin
      // The first byte goes out after the fourth edge, so the ring samples it on the fifth
      repeat (RING_RELEASE_EDGES - 1) @(posedge cfg_clk);
      #1.0;
      if (ring_release_edges != RING_RELEASE_EDGES - 1 || ring_tx.size() != 0)
        fail($sformatf("%s: first access not placed on the fifth cfg_clk edge after the ring reset", label));
    end
    ring_returns.delete();
    ring_batch.delete();
    ring_batch.push_back(first_access);
    whole = ring_push_batch();
    ring_finish_batch(whole, label);
    ring_busy = 1'b0;
  endtask

  function automatic bit ring_reset_in_forces(int step);
    return test_name == "ring_reset" && (step == ring_stage_step[0] || step == ring_stage_step[1]);
  endfunction

  task automatic ring_end_checks();
    ring_batch.push_back(write_packet(7'h41, 16'h1234));
    ring_batch.push_back(write_packet(7'h0b, 16'h5555));
    ring_batch.push_back(write_packet(7'h7f, 16'haaaa));
    ring_batch.push_back('{8'h01, 8'h00, 16'h002a, 4, 0, 16'h0000, 16'h0000});
    ring_batch.push_back('{8'h80, 8'h00, 16'h0015, 4, 0, 16'h0000, 16'h0000});
    ring_batch.push_back('{8'h00, 8'h00, 16'h0033, 2, 0, 16'h0000, 16'h0000});
    ring_batch.push_back(write_packet(7'h1f, 16'hbeef));
    ring_batch.push_back(read_packet(7'h1f));
    ring_batch.push_back(write_packet(7'h07, 16'hffff));
    ring_batch.push_back(read_packet(7'h07));
    ring_batch.push_back(write_packet(7'h00, 16'hffff));
    ring_batch.push_back(read_packet(7'h00));
    ring_batch.push_back(write_packet(7'h2f, 16'hffff));
    ring_batch.push_back(read_packet(7'h2f));
    ring_batch.push_back(read_packet(7'h40));
    ring_batch.push_back(write_packet(7'h08, 16'h0000));
    ring_batch.push_back(read_packet(7'h08));
    ring_batch.push_back(read_packet(7'h40));
    ring_batch.push_back(write_packet(7'h41, 16'h0000));
    ring_batch.push_back(write_packet(7'h0c, 16'h0000));
    ring_batch.push_back(read_packet(7'h08));
    ring_run_batch("ring access checks");
    ring_read_all("registers read back at the end");
  endtask

  // SEQUENCER

  task automatic send_sum(logic [63:0] value, bit real_sum);
    @(negedge clk);
    sum_value = value;
    sum_request_real = real_sum;
    sum_request = 1'b1;
    while (sum_request) @(negedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_accepted(int count);
    int target = (count < step_forces) ? count : step_forces;
    while (step_accepted < target) @(negedge clk);
  endtask

  task automatic write_step_config(int step);
    foreach (config_lines[i])
      if (config_lines[i].step == step) ring_batch.push_back(write_packet(config_lines[i].address, config_lines[i].data));
    ring_run_batch($sformatf("configuration writes of step %0d", step));
  endtask

  task automatic read_step_registers(int step);
    logic [15:0] value;
    logic [15:0] mask;
    foreach (read_lines[i]) begin
      if (read_lines[i].step != step) continue;
      if (shadow_disturbed && read_lines[i].address < 7'h40) begin
        ring_batch.push_back(read_packet(read_lines[i].address));
      end else if (shadow_disturbed && read_lines[i].address == 7'h40) begin
        ring_batch.push_back(given_read(7'h40, {read_lines[i].data[15:1], shadow_flag}, 16'hffff));
      end else begin
        ring_batch.push_back(given_read(read_lines[i].address, read_lines[i].data, 16'hffff));
      end
    end
    if (test_name != "workload") begin
      ring_batch.push_back(given_read(7'h42, 16'(step), 16'hffff));
      ring_batch.push_back(given_read(7'h43, scale_table[step], 16'hffff));
    end
    if (ring_batch.size() > 0) ring_run_batch($sformatf("register reads after step %0d", step));
  endtask

  task automatic release_arrivals(int step, int generation);
    migrant_t lines[$];
    int total;
    int held_back = 0;
    int early = 0;
    foreach (arrival_lines[i])
      if (arrival_lines[i].step == step) lines.push_back(arrival_lines[i]);
    total = lines.size();
    if (test_name == "boundary" && step == boundary_step) held_back = (total < 3) ? total : 3;
    if (early_arrivals && total > 0) early = (test_name == "migration" && total <= QUEUE_DEPTH) ? total : 1;
    for (int i = early; i < total; i++) begin
      if (step == burst_step) begin
        while (generation == run_generation && current_step != step) @(negedge clk);
      end else if (i > 0) begin
        while (generation == run_generation &&
               !(current_step == step && (step_forces == 0 || step_accepted * total >= i * step_forces)))
          @(negedge clk);
      end
      if (i >= total - held_back)
        while (generation == run_generation && !late_release) @(negedge clk);
      if (random_mode) wait_cycles(next_random() % 16);
      if (generation != run_generation) return;
      send_queue.push_back(lines[i]);
    end
    arrivals_released = step;
  endtask

  // Arrivals of the next step, sent before this step's energy_sum, wait at the queue head until the swap
  task automatic send_early_arrivals(int step);
    int total = arrival_count(step);
    int early;
    int sent = 0;
    if (!early_arrivals || total == 0) return;
    early = (test_name == "migration" && total <= QUEUE_DEPTH) ? total : 1;
    foreach (arrival_lines[i])
      if (arrival_lines[i].step == step && sent < early) begin
        send_queue.push_back(arrival_lines[i]);
        sent++;
      end
    while (send_index < send_queue.size()) @(negedge clk);
    wait_cycles(8);
  endtask

  task automatic check_credits_settled(string label);
    if (arrivals_taken != in_sent) return;
    wait_cycles(10);
    if (arrivals_taken == in_sent && in_returned != QUEUE_DEPTH + in_sent)
      fail($sformatf("%s: %0d mig_in credits returned for %0d beats, expected %0d",
                     label, in_returned, in_sent, QUEUE_DEPTH + in_sent));
  endtask

  // From step 3 of the migration case the last atom of one lane is an emigrant, whose credit is withheld to the end
  function automatic int tail_lane(int step);
    int tail = -1;
    for (int l = 0; l < LANES; l++)
      if (lane_order[l].size() > 0 && expected_table[key(step, lane_order[l][lane_order[l].size() - 1])].flags[0])
        tail = (tail < 0) ? l : LANES;
    if (tail < 0 || tail == LANES) begin
      fail($sformatf("step %0d does not end with an emigrant on exactly one lane", step));
      return -1;
    end
    return tail;
  endfunction

  function automatic bit lanes_received_but(int tail);
    for (int l = 0; l < LANES; l++)
      if (lane_received[l] != lane_order[l].size() - (l == tail ? 1 : 0)) return 1'b0;
    return 1'b1;
  endfunction

  task automatic migration_credits(int step, int generation);
    int tail = -1;
    int early;

    // Credits only for the step's own emigrants, so that none is left for the next step
    while (generation == run_generation && !(current_step == step && step_end_taken)) @(negedge clk);
    if (generation != run_generation) return;
    if (step >= 3) tail = tail_lane(step);
    early = emigrant_total[step] - (tail >= 0 ? 1 : 0);
    if (tail >= 0) force_reserve[tail] = 1;
    if (out_given != out_used)
      fail($sformatf("%0d mig_out credits left over at the start of step %0d", out_given - out_used, step));
    credit_stop = out_used + early;

    if (step == 1) begin
      while (generation == run_generation && !first_accept_cycle.exists(1)) @(negedge clk);
      wait_cycles(60);
      credit_limit = OUT_CREDIT_LIMIT;
      credit_gap = 0;
      credit_hold = 1'b0;
    end else if (step == 2) begin
      credit_limit = 1;
      credit_gap = 7;
    end else begin
      credit_hold = 1'b1;
      credit_limit = 3;
      credit_gap = 0;
      while (generation == run_generation && !first_accept_cycle.exists(step)) @(negedge clk);
      wait_cycles(40);
      credit_hold = 1'b0;
      if (tail < 0) return;

      // Every other beat of the step out, then the last emigrant waits for its credit alone
      while (generation == run_generation && !(emigrants_seen == early && lanes_received_but(tail)))
        @(negedge clk);
      force_reserve[tail] = 0;
      while (generation == run_generation && step_accepted != step_forces) @(negedge clk);
      wait_cycles(40);
      if (generation != run_generation) return;
      if (emigrants_seen != early || !lanes_received_but(tail))
        fail($sformatf("the last emigrant of lane %0d left without a mig_out credit", tail));
      credit_stop = out_given + 1;
    end
  endtask

  // Core reset in mid-traffic, asserted between edges in a cycle that completes the chosen handshake
  task automatic reset_core_in_traffic(int kind);
    int waited = 0;
    bit found;
    logic [15:0] value;
    logic [15:0] mask;
    string what;
    if (kind == 0) begin
      ready_hold[0] = 1'b1;
      wait_cycles(3);
    end
    forever begin
      @(posedge clk);
      #(period * 0.3);
      case (kind)
        0: found = (force_valid & force_ready) != 0;
        1: found = mig_in_credit;
        2: found = energy_partial_valid;
        default: found = 1'b1;
      endcase
      if (found) break;
      waited++;
      if (waited > 5000) begin
        fail($sformatf("no handshake of kind %0d to assert the core reset on", kind));
        break;
      end
    end
    rst_n = 1'b0;
    junk_mode = 1'b1;
    what = (kind == 0) ? "a force beat accepted" : (kind == 1) ? "a mig_in credit returned" :
           (kind == 2) ? "energy_partial_valid" : "the working copy loaded from a set that the reset replaces";
    $display("core reset asserted at cycle %0d in step %0d with %s: %0d of %0d force beats accepted, %0d arrivals and %0d emigrants outstanding",
             cycle, current_step, what, step_accepted, step_forces, arrival_flight.size(),
             current_step > 0 ? emigrant_total[current_step] - emigrants_seen : 0);
    core_resets++;
    model_read(7'h00, value, mask);
    ring_batch.push_back(given_read(7'h00, value, mask));
    foreach (reset_writes[i]) ring_batch.push_back(reset_writes[i]);
    reset_writes.delete();
    ring_run_batch("ring accesses during the core reset");
    wait_cycles(40);
    @(posedge clk);
    #(period * 0.6);
    load_on_link_up = 1'b1;
    rst_n = 1'b1;
    junk_mode = 1'b0;
    for (int ch = 0; ch < CHANNELS; ch++) ready_hold[ch] = 1'b0;
    credit_hold = 1'b0;
    force_hold = 1'b0;
    while (!run_active) @(negedge clk);
  endtask

  // Forces wait for the step's ring writes, except in boundary, which makes them while the lanes run
  function automatic bit hold_forces(int step);
    return (has_config(step) && test_name != "boundary") || ring_reset_in_forces(step);
  endfunction

  function automatic void reserve_lanes(int beats);
    for (int l = 0; l < LANES; l++) force_reserve[l] = beats;
  endfunction

  // The last beat of each lane waits for ring work that must fall inside the step. Boundary holds every beat until
  // the swap, and then the second half of each lane, so that its writes land with half the step still to run.
  function automatic int reserve_beats(int step);
    if (test_name == "boundary" && has_config(step)) return CELLS * SLOTS;
    return (test_name == "thermostat" && step > 1) ? 1 : 0;
  endfunction

  // Between transfers the status copy keeps what the last transfer of the previous step's window captured
  task automatic read_status_copy(int step);
    ring_batch.push_back(given_read(7'h42, 16'(step - 1), 16'hffff));
    ring_batch.push_back(given_read(7'h43, scale_table[step - 1], 16'hffff));
    ring_run_batch($sformatf("status copy read inside step %0d", step));
  endtask

  task automatic run_case(bit replay, int interrupt);
    realtime config_time;
    int generation;
    bit sum_done;

    // Initial configuration and load
    if (!replay) begin
      write_step_config(0);
      foreach (arrival_lines[i])
        if (arrival_lines[i].step == 0) send_queue.push_back(arrival_lines[i]);
      arrivals_released = 0;
    end
    config_time = $realtime;
    generation = run_generation;
    burst_step = (interrupt == 0) ? stop_step : 0;
    if (interrupt == 1) begin
      while (in_sent < 10) @(negedge clk);
      reset_core_in_traffic(1);
      return;
    end
    while (partials_seen < 1 || send_index < send_queue.size() || $realtime < config_time + SETTLE_TIME)
      @(negedge clk);
    if (replay && first_load_cycle != first_credit_cycle + 1)
      fail($sformatf("first load beat at cycle %0d, first credit at cycle %0d", first_load_cycle, first_credit_cycle));

    // The load's transfer reports a running core in step 0 with no drop status, whatever the core held before
    if (replay) begin
      ring_batch.push_back(given_read(7'h42, 16'h0000, 16'hffff));
      ring_batch.push_back(given_read(7'h40, {12'h000, 1'b1, 1'b0, 1'b0, shadow_flag}, 16'h000d));
      ring_run_batch("status in the load after a core reset");
    end
    send_early_arrivals(1);
    force_hold = hold_forces(1);
    reserve_lanes(reserve_beats(1));
    send_sum(last_partial, 1'b1);

    for (int step = 1; step <= step_count; step++) begin
      automatic int this_step = step;
      bit late_step = test_name == "boundary" && step == boundary_step;
      sum_done = 1'b0;
      fork
        release_arrivals(this_step, generation);
      join_none
      if (test_name == "migration") begin
        fork
          migration_credits(this_step, generation);
        join_none
      end
      if (random_mode) credit_limit = 1 + next_random() % OUT_CREDIT_LIMIT;
      while (!(current_step >= step && step_end_taken)) @(negedge clk);
      if (test_name == "boundary" && has_config(step))
        for (int l = 0; l < LANES; l++) force_reserve[l] = lane_order[l].size() / 2;
      if (has_config(step)) begin
        write_step_config(step);
        force_hold = 1'b0;
      end

      // Two transfers' time with half the step still to run, so that a load inside the step would show
      if (test_name == "boundary" && has_config(step)) begin
        config_time = $realtime;
        while ($realtime < config_time + SETTLE_TIME) @(negedge clk);
      end
      if (test_name == "thermostat" && step > 1) read_status_copy(step);
      reserve_lanes(0);

      // Scenario actions inside the step
      if (interrupt == 0 && step == stop_step) begin
        credit_hold = 1'b1;
        ready_hold[ARRIVAL] = 1'b1;
        wait_accepted(step_forces / 3 > 8 ? step_forces / 3 : 8);
        reset_core_in_traffic(0);
        return;
      end
      if (interrupt == 2 && step == 1) begin
        wait_accepted(step_forces);
        reset_core_in_traffic(2);
        return;
      end
      if (test_name == "boundary" && step == 1) begin
        wait_accepted(10);
        send_sum(64'h0123_4567_89ab_cdef, 1'b0);
      end
      if (test_name == "ring_reset") begin
        if (step == ring_stage_step[0]) begin
          ring_batch.push_back(write_packet(7'h01, 16'h1357));
          ring_run_batch("one write before the ring reset");
          pulse_ring_reset(write_packet(7'h03, 16'ha5c3), 1'b0, 1'b0, RING_RESET_EDGES,
                           "write in the first cycle after the ring reset");
          ring_read_all("registers after the first ring reset");
        end
        if (step == ring_stage_step[1]) begin
          ring_batch.push_back(write_packet(7'h00, 16'h0011));
          ring_batch.push_back(write_packet(7'h10, 16'h7777));
          ring_run_batch("two writes before the ring reset");
          pulse_ring_reset(read_packet(7'h40), 1'b0, 1'b0, RING_RESET_EDGES,
                           "read in the first cycle after the ring reset");
          ring_read_all("registers after the second ring reset");
        end
      end

      // Drain
      while (!(lanes_drained() && partials_seen > step &&
               ((arrivals_released >= step && send_index == send_queue.size()) || late_step)))
        @(negedge clk);
      if (interrupt == 3 && step == stop_step) begin
        // The window's transfers load a changed set, and the case's own set is committed again during the
        // reset. Step 1 after the reset must run on the shadow as it is then, not on the last transfer.
        reset_writes.push_back(write_packet(7'h01, shadow_model[7'h01]));
        reset_writes.push_back(write_packet(7'h10, shadow_model[7'h10]));
        reset_writes.push_back(write_packet(7'h08, 16'h0001));
        ring_batch.push_back(write_packet(7'h01, ~shadow_model[7'h01]));
        ring_batch.push_back(write_packet(7'h10, ~shadow_model[7'h10]));
        ring_batch.push_back(write_packet(7'h08, 16'h0001));
        ring_run_batch("a changed set committed in the transfer window");
        config_time = $realtime;
        while ($realtime < config_time + SETTLE_TIME) @(negedge clk);
        reset_core_in_traffic(3);
        return;
      end
      if (late_step) begin
        ready_hold[ARRIVAL] = 1'b1;
        late_release = 1'b1;
        while (send_index < send_queue.size() || arrivals_released < step) @(negedge clk);
        wait_cycles(10);
        late_release = 1'b0;
        if (arrival_flight.size() == 0) fail("no arrival left queued for the energy_sum of the boundary step");
        while ($realtime < partial_time + SETTLE_TIME) @(negedge clk);
        read_step_registers(step);
        send_early_arrivals(step + 1);
        force_hold = hold_forces(step + 1);
        reserve_lanes(reserve_beats(step + 1));
        send_sum(last_partial + others_table[step], 1'b1);
        wait_cycles(40);
        ready_hold[ARRIVAL] = 1'b0;
        sum_done = 1'b1;
      end
      if (!sum_done) begin
        if (test_name == "ring_reset" && step == ring_stage_step[2]) begin
          wait_cycles(60);
          pulse_ring_reset(write_packet(7'h05, 16'h3c3c), 1'b0, 1'b1, RING_RESET_EDGES,
                           "write after a stream under way when a ring reset during transfers ends");
          ring_read_all("registers after a ring reset during transfers");
        end
        if (test_name != "workload" || has_reads(step)) begin
          while ($realtime < partial_time + SETTLE_TIME || $realtime < ring_release_time + SETTLE_TIME) @(negedge clk);
          read_step_registers(step);
        end
        check_credits_settled($sformatf("step %0d", step));
        send_early_arrivals(step + 1);
        force_hold = hold_forces(step + 1);
        reserve_lanes(reserve_beats(step + 1));
        if (test_name == "ring_reset" && step == ring_stage_step[1]) begin
          // Shortest legal ring reset, in the transfer window and with the flag clear, so the core keeps its copy
          ring_batch.push_back(write_packet(7'h06, 16'h4d4d));
          ring_batch.push_back(write_packet(7'h2e, 16'h0abc));
          ring_batch.push_back(read_packet(7'h06));
          ring_run_batch("two writes before the shortest ring reset");
          pulse_ring_reset(write_packet(7'h2f, 16'h0e0e), 1'b0, 1'b0, RING_RESET_MIN_EDGES,
                           "write in the first cycle after the shortest ring reset");
          ring_read_all("registers after the shortest ring reset");

          wait_cycles(60);
          pulse_ring_reset(write_packet(7'h04, 16'h6b6b), 1'b1, 1'b0, RING_RESET_EDGES,
                           "write in the first cycle after a ring reset across energy_sum");
          ring_read_all("registers after a ring reset across energy_sum");
        end else begin
          send_sum(last_partial + others_table[step], 1'b1);
        end
      end
    end
    while (current_step <= step_count) @(negedge clk);
    while (arrivals_taken < in_sent) @(negedge clk);
    check_credits_settled("end of the case");
  endtask

  // STATUS ACROSS CORE RESETS

  task automatic read_status_registers(logic [15:0] expected[5], logic [15:0] status_mask, string label);
    for (int r = 0; r < 5; r++)
      ring_batch.push_back(given_read(7'h40 + 7'(r), expected[r], (r == 0) ? status_mask : 16'hffff));
    ring_run_batch(label);
  endtask

  // The load's transfer reports a running core in step 0 with no drop status and a scale of 0
  task automatic check_load_status(realtime since, string label);
    logic [15:0] expected[5];
    while (partials_seen < 1 || $realtime < partial_time + SETTLE_TIME || $realtime < since + SETTLE_TIME)
      @(negedge clk);
    expected = '{{12'h000, 1'b1, 1'b0, 1'b0, shadow_flag}, 16'h0000, 16'h0000, 16'h0000, 16'h0000};
    read_status_registers(expected, 16'h000d, label);
  endtask

  task automatic run_status_steps();
    for (int s = 1; s <= STATUS_STEPS; s++) begin
      send_sum(last_partial + STATUS_OTHERS, 1'b1);
      while (partials_seen <= s) @(negedge clk);
    end
  endtask

  // The ring copies the status on the cfg_clk edge after the one on which its synchronizer shows the request, and
  // in a transfer window the copies repeat every six cfg_clk periods. The bench cannot see those edges, so each try
  // places the rst_n fall at its own offset from a cfg_clk edge a fixed count after the partial, and the offsets of
  // all tries span more than one transfer.
  task automatic reset_in_transfer_window(int index, real offset);
    logic [15:0] expected[5];
    logic [15:0] earlier[5];
    realtime reference;
    string where = $sformatf("try %0d, rst_n falling %0.2f ns after the reference edge", index, offset);

    run_status_steps();
    @(posedge cfg_clk);
    reference = $realtime + STATUS_REFERENCE_EDGES * CFG_PERIOD;

    // Copy before the reset
    while ($realtime < partial_time + SETTLE_TIME) @(negedge clk);
    expected = '{{12'h000, 1'b1, 1'b0, 1'b1, shadow_flag}, 16'h0000, 16'(STATUS_STEPS), STATUS_S_INIT, 16'h0000};
    read_status_registers(expected, 16'hffff, {where, ": status copy before the core reset"});
    for (int r = 0; r < 5; r++) earlier[r] = (r < ring_returns.size()) ? ring_returns[r][15:0] : expected[r];

    // Core reset alone
    if ($realtime > reference) fail($sformatf("%s: reads before the core reset ended after the reference edge", where));
    else #(reference + offset - $realtime);
    rst_n = 1'b0;
    junk_mode = 1'b1;
    core_resets++;
    $display("core reset %0d asserted at cycle %0d in step %0d, %0.2f ns after a cfg_clk edge",
             index, cycle, current_step, offset);

    // Reads wait four cfg_clk edges, so that they follow the last edge on which the ring could copy the dropped request
    repeat (4) @(posedge cfg_clk);
    read_status_registers(earlier, 16'hffff, {where, ": status copy in the core reset"});

    @(posedge clk);
    #(period * 0.6);
    rst_n = 1'b1;
    junk_mode = 1'b0;
    while (!run_active) @(negedge clk);
    check_load_status(0.0, {where, ": status in the load after the core reset"});
  endtask

  task automatic run_status_reset();
    realtime config_time;
    logic [15:0] expected[5];

    ring_batch.push_back(write_packet(7'h01, STATUS_S_INIT));
    ring_batch.push_back(write_packet(7'h07, 16'h0000));
    ring_batch.push_back(write_packet(7'h08, 16'h0001));
    ring_run_batch("configuration writes of the empty box");
    config_time = $realtime;
    check_load_status(config_time, "status in the load after power-up");

    for (int t = 0; t < STATUS_TRIES; t++) reset_in_transfer_window(t, t * STATUS_SWEEP_STEP);
    if (core_resets != STATUS_TRIES) fail($sformatf("%0d of %0d core resets applied", core_resets, STATUS_TRIES));

    // Steps after the last reset
    run_status_steps();
    while ($realtime < partial_time + SETTLE_TIME) @(negedge clk);
    expected = '{{12'h000, 1'b1, 1'b0, 1'b1, shadow_flag}, 16'h0000, 16'(STATUS_STEPS), STATUS_S_INIT, 16'h0000};
    read_status_registers(expected, 16'hffff, "status copy after the last core reset");
    $display("status copy read across %0d core resets, rst_n falling 0.00 to %0.2f ns after a cfg_clk edge",
             core_resets, (STATUS_TRIES - 1) * STATUS_SWEEP_STEP);
  endtask

  task automatic print_figures();
    longint gap;
    longint boundary_max = 0;
    if (measure_step == 0 || !first_accept_cycle.exists(measure_step) || !last_lane_beat_cycle.exists(measure_step)) begin
      fail("the workload has no measured step");
      return;
    end
    for (int s = 1; s <= step_count; s++) begin
      if (has_config(s) || !first_accept_cycle.exists(s) || !sum_cycle.exists(s - 1)) continue;
      gap = first_accept_cycle[s] - sum_cycle[s - 1];
      if (gap > boundary_max) boundary_max = gap;
    end
    if (latency_beats == 0) fail("no unstalled position beat to measure latency on");
    $display("FIGURE step_cycles %0d", last_lane_beat_cycle[measure_step] - first_accept_cycle[measure_step] + 1);
    $display("FIGURE latency_max %0d", latency_max);
    $display("FIGURE latency_beats %0d", latency_beats);
    $display("FIGURE boundary_cycles %0d", boundary_max);
  endtask

  initial begin : main
    if (!$value$plusargs("period_ns=%f", period)) period = 0.941;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("case=%s", case_path)) case_path = {"tests/cases/", test_name, ".txt"};
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0) random_state = 32'h2545_f491;
    for (int a = 0; a < 128; a++) shadow_model[a] = 16'h0000;
    for (int ch = 0; ch < CHANNELS; ch++) ready_hold[ch] = 1'b0;

    case (test_name)
      "workload", "backpressure", "migration", "thermostat", "ring", "full_cell", "core_reset", "ring_reset", "boundary",
      "status_reset": ;
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        $finish;
      end
    endcase
    if (test_name != "status_reset") read_case();
    random_mode = test_name == "backpressure";
    early_arrivals = test_name != "workload";
    credit_limit = (test_name == "workload") ? OUT_CREDIT_LIMIT : 4;
    credit_hold = test_name == "migration";
    stop_step = (step_count < 2) ? step_count : 2;
    boundary_step = 1;
    for (int s = step_count; s >= 2; s--)
      if (arrival_count(s) > 0) boundary_step = s;
    for (int stage = 0; stage < 3; stage++) ring_stage_step[stage] = (stage + 1 < step_count) ? stage + 1 : step_count;
    if (test_name == "status_reset")
      $display("test %s, empty box: %0d core resets in transfer windows, seed %0d", test_name, STATUS_TRIES, seed);
    else
      $display("test %s, case %s: %0d steps, %0d atoms loaded, seed %0d", test_name, case_path, step_count,
               arrival_count(0), seed);

    // Both resets at power-up, with both clocks running
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (8) @(posedge cfg_clk);
    #(CFG_PERIOD * 0.43);
    cfg_rst_n = 1'b1;
    repeat (RING_RELEASE_EDGES + 2) @(posedge cfg_clk);
    @(posedge clk);
    #(period * 0.4);
    rst_n = 1'b1;
    while (!run_active) @(negedge clk);

    if (test_name == "core_reset") begin
      run_case(1'b0, 0);
      run_case(1'b1, 1);
      run_case(1'b1, 2);
      run_case(1'b1, 3);
      run_case(1'b1, -1);
      if (core_resets != 4) fail($sformatf("%0d of 4 core resets applied", core_resets));
    end else if (test_name == "status_reset") begin
      run_status_reset();
    end else begin
      run_case(1'b0, -1);
    end
    ring_end_checks();

    if (test_name == "workload") print_figures();
    else $display("latency at most %0d cycles on %0d unstalled lane beats", latency_max, latency_beats);
    $display("%0d cycles: %0d position beats, %0d arrivals, %0d emigrants, %0d dropped, %0d ring packets, %0d core resets; %0d failures",
             cycle, beats_total, arrivals_total, emigrants_total, drops_total, packets_total, core_resets, fail_count);
    if (fail_count == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
