// Beamformer front end

module vdp_bf_frontend
  import vdp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   bf_valid,
  input  logic                   bf_emission,
  input  logic                   bf_gate,
  input  logic [63:0]            bf_data,

  input  logic [2:0]             setting_gate_shift,

  output logic                   fifo_write,
  output logic [ENTRY_WIDTH-1:0] fifo_entry,
  input  logic                   fifo_full,
  input  logic                   fifo_restart,

  output logic                   restart_request,
  input  logic                   restart_acknowledge,

  output logic [15:0]            marker_drops,
  output logic [15:0]            fifo_overflows
);

  localparam int SUM_WIDTH = SAMPLE_WIDTH + 6;
  localparam int GATE_WIDTH = $clog2(GATES);
  localparam logic [GATE_WIDTH-1:0] LAST_GATE = GATE_WIDTH'(GATES - 1);

  logic                  acknowledge_seen;
  logic                  blocked;
  logic                  tracking;
  logic                  dropping;
  logic                  gate_open;
  logic                  first_pending;
  logic [GATE_WIDTH-1:0] gate;
  logic [5:0]            count;
  logic [2:0]            shift;
  logic [SUM_WIDTH-1:0]  sum [4];
  logic [SUM_WIDTH-1:0]  total [4];
  logic [SUM_WIDTH-1:0]  closing [4];
  logic [5:0]            last_count;
  logic [LOST_WIDTH-1:0] lost_emissions;

  logic                  in_valid;
  logic                  in_emission;
  logic                  in_gate;
  logic [63:0]           in_data;

  logic emission_start;
  logic gate_marker;
  logic gate_start;
  logic marker_drop;
  logic sample;
  logic close_early;
  logic close_full;
  logic close;
  logic overflow;
  logic first_written;
  logic emission_lost;

  // Take the stream on the falling edge of clk_bf
  // The beamformer may change the stream right at its rising edge, so a rising-edge capture would
  // need the whole clk_bf insertion as hold delay on every input. The falling edge lies inside the
  // stream's valid window and needs none, and the rising edge after it uses the word as before.
  // The registers have no reset: the front end ignores the stream until an emission marker after
  // every reset, and a reset released on the rising edge would leave them half a cycle to recover.
  always_ff @(negedge clk) begin
    in_valid <= bf_valid;
    in_emission <= bf_emission;
    in_gate <= bf_gate;
    in_data <= bf_data;
  end

  // restart request after a clk_bf reset, cleared by the dealer's acknowledge
  vdp_sync #(
    .STAGES (3)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (restart_acknowledge),
    .q     (acknowledge_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_request <= 1'b1;
    end else if (acknowledge_seen) begin
      restart_request <= 1'b0;
    end
  end

  // Write nothing during either restart and wait for the next emission marker
  assign blocked = restart_request | fifo_restart;

  // decode the stream
  assign emission_start = in_valid & in_emission & ~blocked;
  assign gate_marker = in_valid & ~in_emission & in_gate & tracking & ~blocked;
  assign marker_drop = gate_marker & (gate == LAST_GATE);
  assign gate_start = gate_marker & ~marker_drop;
  assign sample = in_valid & gate_open & ~blocked & ~emission_start & ~gate_start;

  assign last_count = 6'((1 << shift) - 1);
  assign close_early = (emission_start | gate_start) & gate_open;
  assign close_full = sample & (count == last_count);
  assign close = close_early | close_full;
  assign overflow = close & ~dropping & fifo_full;

  // The edge that takes a gate's last sample also writes its entry, because
  // clk_bf may stop after any edge
  for (genvar component = 0; component < 4; component++) begin : g_component
    assign total[component] = sum[component] + SUM_WIDTH'($signed(in_data[16*component +: 16]));
    assign closing[component] = close_early ? sum[component] : total[component];
    assign fifo_entry[16*component +: 16] = 16'($signed(closing[component]) >>> shift);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sum[component] <= '0;
      end else if (emission_start | gate_start) begin
        sum[component] <= SUM_WIDTH'($signed(in_data[16*component +: 16]));
      end else if (sample) begin
        sum[component] <= total[component];
      end
    end
  end

  assign fifo_entry[ENTRY_WIDTH-1] = first_pending;
  assign fifo_entry[ENTRY_WIDTH-2 -: GATE_WIDTH] = gate;
  assign fifo_entry[64 +: LOST_WIDTH] = lost_emissions;
  assign fifo_write = close & ~dropping;

  // An emission whose gate 0 met a full FIFO wrote nothing, so its marker
  // finds the first entry still pending
  assign first_written = close & ~dropping & ~fifo_full & first_pending;
  assign emission_lost = emission_start & tracking & first_pending & (dropping | overflow);

  // gate state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking <= 1'b0;
      dropping <= 1'b0;
      gate_open <= 1'b0;
      first_pending <= 1'b0;
      gate <= '0;
      count <= '0;
      shift <= 3'd2;
    end else if (blocked) begin
      tracking <= 1'b0;
      gate_open <= 1'b0;
    end else if (emission_start) begin
      tracking <= 1'b1;
      dropping <= 1'b0;
      gate_open <= 1'b1;
      first_pending <= 1'b1;
      gate <= '0;
      count <= 6'd1;
      shift <= setting_gate_shift;
    end else begin
      if (overflow) begin
        dropping <= 1'b1;
      end
      if (close & ~dropping & ~fifo_full) begin
        first_pending <= 1'b0;
      end
      if (gate_start) begin
        gate_open <= 1'b1;
        gate <= gate + 1'b1;
        count <= 6'd1;
      end else if (close_full) begin
        gate_open <= 1'b0;
      end else if (sample) begin
        count <= count + 1'b1;
      end
    end
  end

  // Count the emissions lost whole until the next first entry carries the count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_emissions <= '0;
    end else if (blocked | first_written) begin
      lost_emissions <= '0;
    end else if (emission_lost & (lost_emissions != '1)) begin
      lost_emissions <= lost_emissions + 1'b1;
    end
  end

  // status counters, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_drops <= '0;
      fifo_overflows <= '0;
    end else begin
      if (marker_drop & (marker_drops != 16'hFFFF)) begin
        marker_drops <= marker_drops + 1'b1;
      end
      if (overflow & (fifo_overflows != 16'hFFFF)) begin
        fifo_overflows <= fifo_overflows + 1'b1;
      end
    end
  end

endmodule
