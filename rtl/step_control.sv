// Step sequencing: drain, energy exchange, configuration transfers, swap, thermostat and the working copy.
module step_control #(
  parameter int DROPS = 3
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             run,
  input  logic             scan_en,

  input  logic [63:0]      energy_sum,
  input  logic             energy_sum_valid,
  output logic             energy_send,
  output logic             energy_clear,

  input  logic             lanes_idle,
  input  logic             arrivals_pending,
  output logic             step_end_request,
  input  logic             step_end_taken,
  output logic             swap,
  output logic             prefetch_start,
  output logic             current_is_b,
  output logic             step_parity,

  output logic             thermostat_start,
  output logic [63:0]      thermostat_energy,
  input  logic             thermostat_done,
  input  logic [15:0]      thermostat_scale,
  output logic             scale_load,
  output logic             scale_loaded,

  input  logic [DROPS-1:0] drop,

  output logic [5:0]       box_id,
  output logic [15:0]      s_init,
  output logic [63:0]      k0,
  output logic [15:0]      coupling,
  output logic             thermostat_enable,
  output logic [255:0]     coefficient_table,
  output logic [191:0]     mass_table,

  output logic             xfer_start,
  input  logic             xfer_busy,
  input  logic             xfer_done,
  input  logic             xfer_valid,
  input  logic             xfer_clear,
  input  logic [5:0]       snap_box_id,
  input  logic [15:0]      snap_s_init,
  input  logic [63:0]      snap_k0,
  input  logic [15:0]      snap_coupling,
  input  logic             snap_thermo_enable,
  input  logic [255:0]     snap_coef,
  input  logic [191:0]     snap_mass,
  input  logic             status_hold,
  output logic             status_loaded,
  output logic             status_drop,
  output logic             status_running,
  output logic [15:0]      status_drop_count,
  output logic [15:0]      status_step,
  output logic [15:0]      status_scale
);

  typedef enum logic [2:0] {
    PARTIAL,
    WAIT_SUM,
    BOUNDARY,
    ARRIVALS,
    SWAP,
    START,
    RUN
  } step_state_t;

  step_state_t  state;
  step_state_t  state_next;
  logic [15:0]  step;
  logic         sum_accept;
  logic         sum_accepted;
  logic         sum_clk;
  logic         transfer_wanted;
  logic         transfer_open;
  logic         copy_load;
  logic         copy_clk;
  logic         loaded;
  logic [15:0]  scale_q;
  logic [$clog2(DROPS+1)-1:0] drops_now;
  logic         drop_clear;
  logic [15:0]  drop_base;
  logic [16:0]  drop_sum;
  logic [15:0]  drop_count;
  logic         drop_sticky;
  logic [15:0]  drop_count_snapshot;
  logic         drop_sticky_snapshot;

  // STEP SEQUENCE
  // After reset the engine is in the load, and its partial of zero goes out at once.
  always_comb begin
    state_next = state;
    case (state)
      PARTIAL:  state_next = WAIT_SUM;
      WAIT_SUM: if (sum_accepted) state_next = BOUNDARY;
      BOUNDARY: if (!transfer_open) state_next = ARRIVALS;
      ARRIVALS: if (step_end_taken) state_next = SWAP;
      SWAP:     state_next = START;
      START:    state_next = RUN;
      RUN:      if (scale_loaded && lanes_idle) state_next = PARTIAL;
      default:  state_next = PARTIAL;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset)
      state <= PARTIAL;
    else
      state <= state_next;
  end

  assign energy_send = state == PARTIAL;
  assign thermostat_start = state == BOUNDARY && state_next == ARRIVALS;
  assign step_end_request = state == ARRIVALS && !arrivals_pending;
  assign swap = state == SWAP;
  assign energy_clear = state == SWAP;
  assign prefetch_start = state == START;

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= 16'd0;
      current_is_b <= 1'b0;
    end else if (swap) begin
      step <= step + 16'd1;
      current_is_b <= !current_is_b;
    end
  end

  assign step_parity = step[0];

  // GLOBAL ENERGY SUM
  // A sum is taken only once this step's partial is on the port, so one that comes earlier is dropped. A sum seen
  // while run is low needs no mask, because the state is then either about to reset or still at the partial.
  assign sum_accept = energy_sum_valid && state == WAIT_SUM;

  always_ff @(posedge clk) begin
    if (reset)
      sum_accepted <= 1'b0;
    else
      sum_accepted <= sum_accept;
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_accept),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    thermostat_energy <= energy_sum;
  end

  // THERMOSTAT AND SCALE
  assign scale_load = thermostat_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      scale_loaded <= 1'b0;
      scale_q <= 16'd0;
    end else if (scale_load) begin
      scale_loaded <= 1'b1;
      scale_q <= thermostat_scale;
    end else if (sum_accepted) begin
      scale_loaded <= 1'b0;
    end
  end

  // CONFIGURATION TRANSFERS
  // In the load, transfers stop once a valid shadow has been loaded. Later they run from the drain until the sum.
  // A transfer is open from its start to its done pulse, and the boundary waits only for that, since the working copy
  // is final then. A transfer that meets a ring in reset ends with no done pulse, so an idle handshake also closes it.
  // A new transfer waits for the handshake to return to idle.
  assign transfer_wanted = state == WAIT_SUM && !sum_accepted && (step != 16'd0 || !loaded);
  assign xfer_start = transfer_wanted && !xfer_busy && !transfer_open;

  always_ff @(posedge clk) begin
    if (reset)
      transfer_open <= 1'b0;
    else if (xfer_start)
      transfer_open <= 1'b1;
    else if (xfer_done || !xfer_busy)
      transfer_open <= 1'b0;
  end

  // WORKING COPY
  assign copy_load = xfer_done && xfer_valid;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_load || reset),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (reset) begin
      box_id <= '0;
      s_init <= '0;
      k0 <= '0;
      coupling <= '0;
      thermostat_enable <= 1'b0;
      coefficient_table <= '0;
      mass_table <= '0;
    end else begin
      box_id <= snap_box_id;
      s_init <= snap_s_init;
      k0 <= snap_k0;
      coupling <= snap_coupling;
      thermostat_enable <= snap_thermo_enable;
      coefficient_table <= snap_coef;
      mass_table <= snap_mass;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      loaded <= 1'b0;
    else if (copy_load)
      loaded <= 1'b1;
  end

  // DROP STATUS
  // A clear removes only what the transfer reported, so drops that came after its snapshot are kept.
  always_comb begin
    drops_now = '0;
    for (int source = 0; source < DROPS; source++) begin
      drops_now = drops_now + ($clog2(DROPS+1))'(drop[source]);
    end
  end

  assign drop_clear = xfer_done && xfer_clear;
  assign drop_base = drop_clear ? drop_count - drop_count_snapshot : drop_count;
  assign drop_sum = {1'b0, drop_base} + 17'(drops_now);

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_count <= 16'd0;
      drop_sticky <= 1'b0;
    end else begin
      drop_count <= drop_sum[16] ? 16'hffff : drop_sum[15:0];
      drop_sticky <= (drop_clear ? drop_base != 16'd0 : drop_sticky) || drops_now != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_count_snapshot <= 16'd0;
      drop_sticky_snapshot <= 1'b0;
    end else if (xfer_start) begin
      drop_count_snapshot <= drop_count;
      drop_sticky_snapshot <= drop_sticky;
    end
  end

  // STATUS
  // The ring can copy these at any cfg_clk edge from the rise of a request until it has answered it or has seen the
  // core go down. They therefore have no reset and hold while status_hold is up, so a core reset that lands in a
  // transfer leaves the values from before it for the ring to copy.
  always_ff @(posedge clk) begin
    if (!status_hold) begin
      status_loaded <= loaded;
      status_drop <= drop_sticky_snapshot;
      status_running <= run;
      status_drop_count <= drop_count_snapshot;
      status_step <= step;
      status_scale <= scale_q;
    end
  end

endmodule
