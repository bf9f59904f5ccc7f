// Neptunite-INT leapfrog integration and cell-list engine for one home box.
module neptunite_int #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    cfg_clk,
  input  logic                    cfg_rst_n,

  input  logic [LANES-1:0]        force_valid,
  output logic [LANES-1:0]        force_ready,
  input  logic [24*LANES-1:0]     force_x,
  input  logic [24*LANES-1:0]     force_y,
  input  logic [24*LANES-1:0]     force_z,

  output logic [LANES:0]          pos_valid,
  input  logic [LANES:0]          pos_ready,
  output logic [32*(LANES+1)-1:0] pos_x,
  output logic [32*(LANES+1)-1:0] pos_y,
  output logic [32*(LANES+1)-1:0] pos_z,
  output logic [4*(LANES+1)-1:0]  pos_type,
  output logic [16*(LANES+1)-1:0] pos_id,
  output logic [6*(LANES+1)-1:0]  pos_cell,
  output logic [4*(LANES+1)-1:0]  pos_slot,
  output logic [LANES-1:0]        pos_emigrant,
  output logic [LANES:0]          pos_dropped,
  output logic                    pos_step_end,

  input  logic                    mig_in_valid,
  input  logic [211:0]            mig_in_data,
  input  logic                    mig_in_parity,
  output logic                    mig_in_credit,
  output logic                    mig_in_link_up,

  output logic                    mig_out_valid,
  output logic [211:0]            mig_out_data,
  output logic                    mig_out_parity,
  input  logic                    mig_out_credit,
  output logic                    mig_out_link_up,

  output logic [63:0]             energy_partial,
  output logic                    energy_partial_valid,
  input  logic [63:0]             energy_sum,
  input  logic                    energy_sum_valid,

  input  logic [7:0]              cfg_in_data,
  input  logic                    cfg_in_frame,
  output logic [7:0]              cfg_out_data,
  output logic                    cfg_out_frame,

  input  logic                    scan_en,
  input  logic [8:0]              scan_in,
  output logic [8:0]              scan_out
);

  localparam int CLAIMANTS = LANES + 1;

  logic                            run;
  logic                            reset;

  logic [LANES-1:0][211:0]         lane_record;
  logic [LANES-1:0][15:0]          lane_coefficient;
  logic [LANES-1:0][11:0]          lane_mass;
  logic [LANES-1:0]                lane_available;
  logic [LANES-1:0]                lane_ready;
  logic [LANES-1:0]                lane_pop;
  logic [LANES-1:0]                lane_finished;
  logic [LANES-1:0]                lane_idle;
  logic [LANES-1:0]                resident_claim;
  logic [LANES-1:0]                emigrant_claim;
  logic [LANES-1:0][211:0]         claim_record;
  logic [LANES-1:0]                emigrant_grant;
  logic [LANES-1:0]                energy_valid;
  logic [LANES-1:0][43:0]          energy_term_sum;
  logic [LANES-1:0][43:0]          energy_term_carry;
  logic [LANES-1:0][31:0][4:0]     lane_counts;
  logic [LANES-1:0]                read_valid;
  logic [LANES-1:0]                read_bank_high;
  logic [LANES-1:0][7:0]           read_address;

  logic [CLAIMANTS-1:0]            claim;
  logic [CLAIMANTS-1:0][5:0]       claim_cell;
  logic [CLAIMANTS-1:0]            grant;
  logic [CLAIMANTS-1:0][3:0]       slot;
  logic [CLAIMANTS-1:0]            full;
  logic [CLAIMANTS-1:0]            write;
  logic [CLAIMANTS-1:0][211:0]     write_record;
  logic [CLAIMANTS-1:0]            drop;
  logic [63:0][4:0]                current_counts;

  logic [3:0]                      bank_read;
  logic [3:0][7:0]                 bank_read_address;
  logic [3:0][211:0]               bank_read_data;
  logic [3:0]                      bank_write;
  logic [3:0][7:0]                 bank_write_address;
  logic [3:0][211:0]               bank_write_data;

  logic                            arrival_claim;
  logic [5:0]                      arrival_cell;
  logic [211:0]                    arrival_record;
  logic                            arrivals_pending;
  logic                            step_end_request;
  logic                            step_end_taken;
  logic                            migration_out_idle;
  logic                            energy_idle;

  logic                            energy_send;
  logic                            energy_clear;
  logic                            swap;
  logic                            prefetch_start;
  logic                            current_is_b;
  logic                            step_parity;
  logic                            thermostat_start;
  logic [63:0]                     thermostat_energy;
  logic                            thermostat_done;
  logic [15:0]                     thermostat_scale;
  logic                            scale_load;
  logic                            scale_loaded;
  logic [5:0]                      box_id;
  logic [15:0]                     s_init;
  logic [63:0]                     k0;
  logic [15:0]                     coupling;
  logic                            thermostat_enable;
  logic [255:0]                    coefficient_table;
  logic [191:0]                    mass_table;

  logic                            xfer_start;
  logic                            xfer_busy;
  logic                            xfer_done;
  logic                            xfer_valid;
  logic                            xfer_clear;
  logic [5:0]                      snap_box_id;
  logic [15:0]                     snap_s_init;
  logic [63:0]                     snap_k0;
  logic [15:0]                     snap_coupling;
  logic                            snap_thermo_enable;
  logic [255:0]                    snap_coef;
  logic [191:0]                    snap_mass;
  logic                            status_hold;
  logic                            status_loaded;
  logic                            status_drop;
  logic                            status_running;
  logic [15:0]                     status_drop_count;
  logic [15:0]                     status_step;
  logic [15:0]                     status_scale;

  // LANE COUNT
  // Only two lanes are built: the bank mapping of the prefetchers assumes that lane l reads banks l and l + 2.
  if (LANES != 2) begin : lane_count_check
    neptunite_int_supports_two_lanes_only unsupported_lane_count ();
  end

  // RESET
  reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .run   (run),
    .reset (reset)
  );

  // LANES
  for (genvar index = 0; index < LANES; index++) begin : lanes
    for (genvar cell_index = 0; cell_index < 32; cell_index++) begin : counts
      assign lane_counts[index][cell_index] = current_counts[LANES*cell_index + index];
    end

    prefetcher u_prefetcher (
      .clk               (clk),
      .reset             (reset),
      .scan_en           (scan_en),
      .start             (prefetch_start),
      .cell_counts       (lane_counts[index]),
      .read_valid        (read_valid[index]),
      .read_bank_high    (read_bank_high[index]),
      .read_address      (read_address[index]),
      .read_data_low     (bank_read_data[index]),
      .read_data_high    (bank_read_data[index + 2]),
      .ready_registered  (lane_ready[index]),
      .pop               (lane_pop[index]),
      .record            (lane_record[index]),
      .record_available  (lane_available[index]),
      .coefficient_table (coefficient_table),
      .mass_table        (mass_table),
      .coefficient       (lane_coefficient[index]),
      .mass              (lane_mass[index]),
      .finished          (lane_finished[index])
    );

    lane u_lane (
      .clk              (clk),
      .reset            (reset),
      .run              (run),
      .scan_en          (scan_en),
      .force_valid      (force_valid[index]),
      .force_ready      (force_ready[index]),
      .force_x          (force_x[24*index +: 24]),
      .force_y          (force_y[24*index +: 24]),
      .force_z          (force_z[24*index +: 24]),
      .record           (lane_record[index]),
      .coefficient      (lane_coefficient[index]),
      .mass             (lane_mass[index]),
      .record_available (lane_available[index]),
      .ready_registered (lane_ready[index]),
      .record_pop       (lane_pop[index]),
      .scale_load       (scale_load),
      .scale            (thermostat_scale),
      .scale_loaded     (scale_loaded),
      .box_id           (box_id),
      .resident_claim   (resident_claim[index]),
      .emigrant_claim   (emigrant_claim[index]),
      .claim_record     (claim_record[index]),
      .claim_won        (grant[index] || emigrant_grant[index]),
      .claim_slot       (slot[index]),
      .claim_full       (full[index]),
      .energy_valid     (energy_valid[index]),
      .energy_sum       (energy_term_sum[index]),
      .energy_carry     (energy_term_carry[index]),
      .pos_valid        (pos_valid[index]),
      .pos_ready        (pos_ready[index]),
      .pos_x            (pos_x[32*index +: 32]),
      .pos_y            (pos_y[32*index +: 32]),
      .pos_z            (pos_z[32*index +: 32]),
      .pos_type         (pos_type[4*index +: 4]),
      .pos_id           (pos_id[16*index +: 16]),
      .pos_cell         (pos_cell[6*index +: 6]),
      .pos_slot         (pos_slot[4*index +: 4]),
      .pos_emigrant     (pos_emigrant[index]),
      .pos_dropped      (pos_dropped[index]),
      .idle             (lane_idle[index])
    );

    assign claim[index] = resident_claim[index];
    assign claim_cell[index] = {claim_record[index][29:28], claim_record[index][61:60], claim_record[index][93:92]};
    assign write_record[index] = claim_record[index];
  end

  // SLOT ALLOCATOR
  assign claim[LANES] = arrival_claim;
  assign claim_cell[LANES] = arrival_cell;
  assign write_record[LANES] = arrival_record;
  assign write = grant & ~full;
  assign drop = grant & full;

  slot_allocator #(
    .CLAIMANTS (CLAIMANTS)
  ) u_slot_allocator (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .swap           (swap),
    .claim          (claim),
    .claim_cell     (claim_cell),
    .grant          (grant),
    .slot           (slot),
    .full           (full),
    .current_counts (current_counts)
  );

  // ATOM STORE
  for (genvar bank = 0; bank < 4; bank++) begin : read_ports
    assign bank_read[bank] = read_valid[bank % 2] && read_bank_high[bank % 2] == (bank >= 2);
    assign bank_read_address[bank] = read_address[bank % 2];
  end

  write_crossbar #(
    .SOURCES (CLAIMANTS)
  ) u_write_crossbar (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .write        (write),
    .write_cell   (claim_cell),
    .write_slot   (slot),
    .write_record (write_record),
    .bank_write   (bank_write),
    .bank_address (bank_write_address),
    .bank_data    (bank_write_data)
  );

  atom_store u_atom_store (
    .clk           (clk),
    .current_is_b  (current_is_b),
    .read_enable   (bank_read),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data),
    .write_enable  (bank_write),
    .write_address (bank_write_address),
    .write_data    (bank_write_data)
  );

  // MIGRATION
  migration_in u_migration_in (
    .clk              (clk),
    .reset            (reset),
    .run              (run),
    .scan_en          (scan_en),
    .mig_in_valid     (mig_in_valid),
    .mig_in_data      (mig_in_data),
    .mig_in_parity    (mig_in_parity),
    .mig_in_credit    (mig_in_credit),
    .mig_in_link_up   (mig_in_link_up),
    .step_parity      (step_parity),
    .current_pending  (arrivals_pending),
    .claim            (arrival_claim),
    .claim_cell       (arrival_cell),
    .claim_record     (arrival_record),
    .grant            (grant[LANES]),
    .slot             (slot[LANES]),
    .full             (full[LANES]),
    .step_end_request (step_end_request),
    .step_end_taken   (step_end_taken),
    .pos_valid        (pos_valid[LANES]),
    .pos_ready        (pos_ready[LANES]),
    .pos_x            (pos_x[32*LANES +: 32]),
    .pos_y            (pos_y[32*LANES +: 32]),
    .pos_z            (pos_z[32*LANES +: 32]),
    .pos_type         (pos_type[4*LANES +: 4]),
    .pos_id           (pos_id[16*LANES +: 16]),
    .pos_cell         (pos_cell[6*LANES +: 6]),
    .pos_slot         (pos_slot[4*LANES +: 4]),
    .pos_dropped      (pos_dropped[LANES]),
    .pos_step_end     (pos_step_end)
  );

  migration_out #(
    .LANES (LANES)
  ) u_migration_out (
    .clk             (clk),
    .reset           (reset),
    .run             (run),
    .scan_en         (scan_en),
    .step_parity     (step_parity),
    .claim           (emigrant_claim),
    .claim_record    (claim_record),
    .grant           (emigrant_grant),
    .mig_out_valid   (mig_out_valid),
    .mig_out_data    (mig_out_data),
    .mig_out_parity  (mig_out_parity),
    .mig_out_credit  (mig_out_credit),
    .mig_out_link_up (mig_out_link_up),
    .idle            (migration_out_idle)
  );

  // ENERGY
  energy_accumulator #(
    .LANES (LANES)
  ) u_energy_accumulator (
    .clk                  (clk),
    .reset                (reset),
    .run                  (run),
    .scan_en              (scan_en),
    .term_valid           (energy_valid),
    .term_sum             (energy_term_sum),
    .term_carry           (energy_term_carry),
    .clear                (energy_clear),
    .send                 (energy_send),
    .energy_partial       (energy_partial),
    .energy_partial_valid (energy_partial_valid),
    .idle                 (energy_idle)
  );

  // STEP CONTROL
  step_control #(
    .DROPS (CLAIMANTS)
  ) u_step_control (
    .clk                (clk),
    .reset              (reset),
    .run                (run),
    .scan_en            (scan_en),
    .energy_sum         (energy_sum),
    .energy_sum_valid   (energy_sum_valid),
    .energy_send        (energy_send),
    .energy_clear       (energy_clear),
    .lanes_idle         ((&lane_idle) && (&lane_finished) && energy_idle && migration_out_idle),
    .arrivals_pending   (arrivals_pending),
    .step_end_request   (step_end_request),
    .step_end_taken     (step_end_taken),
    .swap               (swap),
    .prefetch_start     (prefetch_start),
    .current_is_b       (current_is_b),
    .step_parity        (step_parity),
    .thermostat_start   (thermostat_start),
    .thermostat_energy  (thermostat_energy),
    .thermostat_done    (thermostat_done),
    .thermostat_scale   (thermostat_scale),
    .scale_load         (scale_load),
    .scale_loaded       (scale_loaded),
    .drop               (drop),
    .box_id             (box_id),
    .s_init             (s_init),
    .k0                 (k0),
    .coupling           (coupling),
    .thermostat_enable  (thermostat_enable),
    .coefficient_table  (coefficient_table),
    .mass_table         (mass_table),
    .xfer_start         (xfer_start),
    .xfer_busy          (xfer_busy),
    .xfer_done          (xfer_done),
    .xfer_valid         (xfer_valid),
    .xfer_clear         (xfer_clear),
    .snap_box_id        (snap_box_id),
    .snap_s_init        (snap_s_init),
    .snap_k0            (snap_k0),
    .snap_coupling      (snap_coupling),
    .snap_thermo_enable (snap_thermo_enable),
    .snap_coef          (snap_coef),
    .snap_mass          (snap_mass),
    .status_hold        (status_hold),
    .status_loaded      (status_loaded),
    .status_drop        (status_drop),
    .status_running     (status_running),
    .status_drop_count  (status_drop_count),
    .status_step        (status_step),
    .status_scale       (status_scale)
  );

  thermostat u_thermostat (
    .clk        (clk),
    .reset      (reset),
    .start      (thermostat_start),
    .energy_sum (thermostat_energy),
    .k0         (k0),
    .coupling   (coupling),
    .enable     (thermostat_enable),
    .s_init     (s_init),
    .busy       (),
    .done       (thermostat_done),
    .scale      (thermostat_scale)
  );

  // CONFIGURATION RING
  config_ring u_config_ring (
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_rst_n),
    .cfg_in_data        (cfg_in_data),
    .cfg_in_frame       (cfg_in_frame),
    .cfg_out_data       (cfg_out_data),
    .cfg_out_frame      (cfg_out_frame),
    .clk                (clk),
    .core_reset         (reset),
    .xfer_start         (xfer_start),
    .xfer_busy          (xfer_busy),
    .xfer_done          (xfer_done),
    .xfer_valid         (xfer_valid),
    .xfer_clear         (xfer_clear),
    .snap_box_id        (snap_box_id),
    .snap_s_init        (snap_s_init),
    .snap_k0            (snap_k0),
    .snap_coupling      (snap_coupling),
    .snap_thermo_enable (snap_thermo_enable),
    .snap_coef          (snap_coef),
    .snap_mass          (snap_mass),
    .status_hold        (status_hold),
    .status_loaded      (status_loaded),
    .status_drop        (status_drop),
    .status_running     (status_running),
    .status_drop_count  (status_drop_count),
    .status_step        (status_step),
    .status_scale       (status_scale)
  );

  // SCAN
  // Chains are stitched after synthesis, so the outputs are tied here and the inputs are left for the stitched flops.
  assign scan_out = '0;

endmodule
