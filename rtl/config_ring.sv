// Configuration ring node with the shadow registers and the transfer to the core.
module config_ring (
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic [7:0]   cfg_in_data,
  input  logic         cfg_in_frame,
  output logic [7:0]   cfg_out_data,
  output logic         cfg_out_frame,
  input  logic         clk,
  input  logic         core_reset,
  input  logic         xfer_start,
  output logic         xfer_busy,
  output logic         xfer_done,
  output logic         xfer_valid,
  output logic         xfer_clear,
  output logic [5:0]   snap_box_id,
  output logic [15:0]  snap_s_init,
  output logic [63:0]  snap_k0,
  output logic [15:0]  snap_coupling,
  output logic         snap_thermo_enable,
  output logic [255:0] snap_coef,
  output logic [191:0] snap_mass,
  output logic         status_hold,
  input  logic         status_loaded,
  input  logic         status_drop,
  input  logic         status_running,
  input  logic [15:0]  status_drop_count,
  input  logic [15:0]  status_step,
  input  logic [15:0]  status_scale
);

  // RING RESET
  logic ring_run;
  logic ring_reset;

  reset_sync u_ring_reset_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .run   (ring_run),
    .reset (ring_reset)
  );

  // CROSSINGS
  logic request;           // core domain
  logic core_holdoff;      // core domain
  logic acknowledge;       // ring domain
  logic request_seen;      // in the ring domain
  logic core_down;         // in the ring domain
  logic acknowledge_seen;  // in the core domain
  logic core_down_echo;    // in the core domain
  logic ring_up;           // in the core domain

  bit_sync u_request_sync (
    .clk (cfg_clk),
    .d   (request),
    .q   (request_seen)
  );

  bit_sync u_core_down_sync (
    .clk (cfg_clk),
    .d   (core_holdoff),
    .q   (core_down)
  );

  bit_sync u_core_down_echo_sync (
    .clk (clk),
    .d   (core_down),
    .q   (core_down_echo)
  );

  bit_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  bit_sync u_ring_run_sync (
    .clk (clk),
    .d   (ring_run),
    .q   (ring_up)
  );

  // PACKET POSITION
  // Only a packet whose first byte arrived while the node was running is
  // handled and forwarded. A stream that was already under way when the ring
  // reset ended is held back until its marker falls, because its byte
  // positions are unknown and the next node would read a header into a data
  // byte.
  logic       frame_previous;
  logic       tracking;
  logic [1:0] position;
  logic       packet_start;
  logic       byte_live;
  logic [1:0] byte_index;

  assign packet_start = cfg_in_frame & ~frame_previous;
  assign byte_live    = ring_run & cfg_in_frame & (packet_start | tracking);
  assign byte_index   = packet_start ? 2'd0 : position;

  // These need no reset, because byte_live is low whenever ring_run is.
  always_ff @(posedge cfg_clk) begin
    frame_previous <= cfg_in_frame;
    tracking       <= byte_live;
    position       <= byte_index + 2'd1;
  end

  // PACKET FIELDS
  logic        header_done;
  logic [6:0]  header_hops;
  logic        target;
  logic        read_access;
  logic [6:0]  address;
  logic [7:0]  data_high;
  logic [7:0]  read_low;  // keeps a read whole if the status copy changes
  logic        write_strobe;
  logic [15:0] write_value;
  logic [15:0] read_value;

  assign header_done  = cfg_in_data[7];
  assign header_hops  = cfg_in_data[6:0];
  assign write_strobe = byte_live & (byte_index == 2'd3) & target & ~read_access;
  assign write_value  = {data_high, cfg_in_data};

  always_ff @(posedge cfg_clk) begin
    if (byte_live && byte_index == 2'd0) begin
      target <= ~header_done & (header_hops == 7'd0);
    end
    if (byte_live && byte_index == 2'd1) begin
      read_access <= cfg_in_data[7];
      address     <= cfg_in_data[6:0];
    end
    if (byte_live && byte_index == 2'd2) begin
      data_high <= cfg_in_data;
      read_low  <= read_value[7:0];
    end
  end

  // FORWARDING
  logic [7:0] forward_byte;

  always_comb begin
    forward_byte = cfg_in_data;
    case (byte_index)
      2'd0: begin
        if (!header_done && header_hops != 7'd0) begin
          forward_byte = {1'b0, header_hops - 7'd1};
        end else if (!header_done) begin
          forward_byte = 8'h80;
        end
      end
      2'd2: begin
        if (target && read_access) begin
          forward_byte = read_value[15:8];
        end
      end
      2'd3: begin
        if (target && read_access) begin
          forward_byte = read_low;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    cfg_out_frame <= byte_live;
    cfg_out_data  <= byte_live ? forward_byte : 8'd0;
  end

  // SHADOW REGISTERS
  logic [5:0]  shadow_box_id;
  logic [15:0] shadow_s_init;
  logic [63:0] shadow_k0;
  logic [15:0] shadow_coupling;
  logic        shadow_enable;
  logic [15:0] shadow_coef [16];
  logic [11:0] shadow_mass [16];
  logic        shadow_valid;
  logic        clear_pending;

  logic        write_setup;
  logic        write_coef;
  logic        write_mass;
  logic        write_commit;
  logic        write_clear;

  assign write_setup  = write_strobe & (address[6:3] == 4'h0);
  assign write_coef   = write_strobe & (address[6:4] == 3'h1);
  assign write_mass   = write_strobe & (address[6:4] == 3'h2);
  assign write_commit = write_strobe & (address == 7'h08);
  assign write_clear  = write_strobe & (address == 7'h09) & cfg_in_data[0];

  always_ff @(posedge cfg_clk) begin
    if (ring_reset) begin
      shadow_box_id   <= 6'd0;
      shadow_s_init   <= 16'd0;
      shadow_k0       <= 64'd0;
      shadow_coupling <= 16'd0;
      shadow_enable   <= 1'b0;
    end else if (write_setup) begin
      case (address[2:0])
        3'd0: shadow_box_id    <= write_value[5:0];
        3'd1: shadow_s_init    <= write_value;
        3'd2: shadow_k0[15:0]  <= write_value;
        3'd3: shadow_k0[31:16] <= write_value;
        3'd4: shadow_k0[47:32] <= write_value;
        3'd5: shadow_k0[63:48] <= write_value;
        3'd6: shadow_coupling  <= write_value;
        3'd7: shadow_enable    <= write_value[0];
      endcase
    end
  end

  always_ff @(posedge cfg_clk) begin
    for (int t = 0; t < 16; t++) begin
      if (ring_reset) begin
        shadow_coef[t] <= 16'd0;
        shadow_mass[t] <= 12'd0;
      end else begin
        if (write_coef && address[3:0] == t[3:0]) begin
          shadow_coef[t] <= write_value;
        end
        if (write_mass && address[3:0] == t[3:0]) begin
          shadow_mass[t] <= write_value[11:0];
        end
      end
    end
  end

  // TRANSFER, RING SIDE
  // The snapshot and the status capture happen on the edge that raises the
  // acknowledge. The hold register then stays put until the next request, so
  // the core may sample it at any time after it sees the acknowledge.
  logic        snapshot;
  logic        status_copy_loaded;
  logic        status_copy_drop;
  logic        status_copy_running;
  logic [15:0] status_copy_drop_count;
  logic [15:0] status_copy_step;
  logic [15:0] status_copy_scale;

  assign snapshot = ring_run & request_seen & ~acknowledge & ~core_down;

  always_ff @(posedge cfg_clk) begin
    if (ring_reset) begin
      acknowledge <= 1'b0;
    end else if (ring_run) begin
      if (snapshot) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (ring_reset) begin
      shadow_valid <= 1'b0;
    end else if (write_commit) begin
      shadow_valid <= 1'b1;
    end else if (write_setup || write_coef || write_mass) begin
      shadow_valid <= 1'b0;
    end
  end

  // A clear written in the snapshot cycle stays pending for the next transfer.
  always_ff @(posedge cfg_clk) begin
    if (ring_reset) begin
      clear_pending <= 1'b0;
    end else if (write_clear) begin
      clear_pending <= 1'b1;
    end else if (snapshot) begin
      clear_pending <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (ring_reset) begin
      xfer_valid <= 1'b0;
      xfer_clear <= 1'b0;
    end else if (snapshot) begin
      xfer_valid <= shadow_valid;
      xfer_clear <= clear_pending;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (snapshot) begin
      snap_box_id        <= shadow_box_id;
      snap_s_init        <= shadow_s_init;
      snap_k0            <= shadow_k0;
      snap_coupling      <= shadow_coupling;
      snap_thermo_enable <= shadow_enable;
      for (int t = 0; t < 16; t++) begin
        snap_coef[16*t +: 16] <= shadow_coef[t];
        snap_mass[12*t +: 12] <= shadow_mass[t];
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (ring_reset) begin
      status_copy_loaded     <= 1'b0;
      status_copy_drop       <= 1'b0;
      status_copy_running    <= 1'b0;
      status_copy_drop_count <= 16'd0;
      status_copy_step       <= 16'd0;
      status_copy_scale      <= 16'd0;
    end else if (snapshot) begin
      status_copy_loaded     <= status_loaded;
      status_copy_drop       <= status_drop;
      status_copy_running    <= status_running;
      status_copy_drop_count <= status_drop_count;
      status_copy_step       <= status_step;
      status_copy_scale      <= status_scale;
    end
  end

  // READ MUX
  always_comb begin
    read_value = 16'd0;
    case (address[6:4])
      3'h0: begin
        case (address[3:0])
          4'h0: read_value = {10'd0, shadow_box_id};
          4'h1: read_value = shadow_s_init;
          4'h2: read_value = shadow_k0[15:0];
          4'h3: read_value = shadow_k0[31:16];
          4'h4: read_value = shadow_k0[47:32];
          4'h5: read_value = shadow_k0[63:48];
          4'h6: read_value = shadow_coupling;
          4'h7: read_value = {15'd0, shadow_enable};
          4'h8: read_value = {15'd0, shadow_valid};
          4'h9: read_value = {15'd0, clear_pending};
          default: read_value = 16'd0;
        endcase
      end
      3'h1: read_value = shadow_coef[address[3:0]];
      3'h2: read_value = {4'd0, shadow_mass[address[3:0]]};
      3'h4: begin
        case (address[3:0])
          4'h0: read_value = {12'd0, status_copy_running, status_copy_drop, status_copy_loaded, shadow_valid};
          4'h1: read_value = status_copy_drop_count;
          4'h2: read_value = status_copy_step;
          4'h3: read_value = status_copy_scale;
          default: read_value = 16'd0;
        endcase
      end
      default: read_value = 16'd0;
    endcase
  end

  // TRANSFER, CORE SIDE
  // A core reset can be shorter than a ring cycle, so the ring may not see
  // an abandoned request fall before the next one rises, and could answer
  // the pair twice. The core therefore holds off after a reset until the
  // ring has seen it and that has been echoed back, and raises a request
  // only once the echo and any earlier acknowledge have fallen. While the
  // ring is down a transfer ends without xfer_done, so the core never waits
  // on a ring in reset.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_holdoff <= 1'b1;
    end else if (core_down_echo) begin
      core_holdoff <= 1'b0;
    end
  end

  typedef enum logic [1:0] {
    IDLE,
    ARM,
    WAIT_ACKNOWLEDGE,
    RELEASE
  } core_phase_t;

  core_phase_t core_phase;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_phase <= IDLE;
      request    <= 1'b0;
      xfer_done  <= 1'b0;
    end else begin
      xfer_done <= 1'b0;
      case (core_phase)
        IDLE: begin
          if (xfer_start) begin
            core_phase <= ARM;
          end
        end
        ARM: begin
          if (!ring_up) begin
            core_phase <= RELEASE;
          end else if (!acknowledge_seen && !core_holdoff && !core_down_echo) begin
            core_phase <= WAIT_ACKNOWLEDGE;
            request    <= 1'b1;
          end
        end
        WAIT_ACKNOWLEDGE: begin
          if (!ring_up) begin
            core_phase <= RELEASE;
            request    <= 1'b0;
          end else if (acknowledge_seen) begin
            core_phase <= RELEASE;
            request    <= 1'b0;
            xfer_done  <= 1'b1;
          end
        end
        RELEASE: begin
          if (!acknowledge_seen) begin
            core_phase <= IDLE;
          end
        end
      endcase
    end
  end

  assign xfer_busy = (core_phase != IDLE);

  // STATUS HOLD
  // The ring can copy the status at any cfg_clk edge from the rise of a request until the core sees the
  // acknowledge, or until it sees the echo of its own reset when a core reset drops the request. The hold-off
  // covers the second case, since it stays up from the reset until after the echo.
  assign status_hold = request | core_holdoff;

  status_stable: assert property (@(posedge clk) (request || (core_holdoff && !core_down_echo)) |=>
                                  $stable({status_loaded, status_drop, status_running,
                                           status_drop_count, status_step, status_scale}))
    else $error("status inputs changed while the ring could copy them");

endmodule
