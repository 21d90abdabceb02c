// Result lane

module vdp_lane
  import vdp_pkg::*;
(
  input  logic                             clk_dsp,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [1:0]                       partition,

  input  logic                             result_valid,
  input  logic                             result_first,
  input  logic                             result_sideband,
  input  logic [5:0]                       result_bin,
  input  logic [CODE_WIDTH-1:0]            result_code,
  input  logic [15:0]                      result_kz,
  input  logic [15:0]                      result_kx,
  input  logic                             result_done,
  input  logic [4:0]                       result_gate,
  input  logic [7:0]                       result_emission,
  input  logic [6:0]                       result_history,
  input  logic signed [CENTROID_WIDTH-1:0] result_centroid_plus,
  input  logic signed [CENTROID_WIDTH-1:0] result_centroid_minus,
  input  logic [1:0]                       result_zero,

  output logic                             record_ready,
  input  logic                             record_read,
  output logic                             beat_valid,
  output logic                             beat_first,
  output logic                             beat_last,
  output logic [63:0]                      beat_data,
  output logic                             record_dropped
);

  localparam int ROW_BITS = FFT_BITS - 3;
  localparam int BEAT_BITS = $clog2(RECORD_BEATS);
  localparam int SUM_WIDTH = CENTROID_WIDTH + 1;
  localparam int PRODUCT_WIDTH = 16 + SUM_WIDTH;

  // Input registers
  logic                             in_valid;
  logic                             in_first;
  logic                             in_done;
  logic                             in_sideband;
  logic [FFT_BITS-1:0]              in_bin;
  logic [CODE_WIDTH-1:0]            in_code;
  logic [4:0]                       in_gate;
  logic [7:0]                       in_emission;
  logic [6:0]                       in_history;
  logic signed [CENTROID_WIDTH-1:0] in_centroid_plus;
  logic signed [CENTROID_WIDTH-1:0] in_centroid_minus;
  logic [1:0]                       in_zero;

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_done <= 1'b0;
    end else begin
      in_valid <= result_valid;
      in_first <= result_valid && result_first;
      in_done <= result_done;
    end
  end

  always_ff @(posedge clk_dsp) begin
    in_sideband <= result_sideband;
    in_bin <= result_bin[FFT_BITS-1:0];
    in_code <= result_code;
    in_gate <= result_gate;
    in_emission <= result_emission;
    in_history <= result_history;
    in_centroid_plus <= result_centroid_plus;
    in_centroid_minus <= result_centroid_minus;
    in_zero <= result_zero;
  end

  // Buffer halves
  logic [1:0] half_free;
  logic       write_active;
  logic       write_half;
  logic       start_half;
  logic       start_taken;
  logic       start_dropped;
  logic       release_valid;
  logic       release_half;

  assign start_half = !half_free[0];
  assign start_taken = in_first && (half_free != 2'b00);
  assign start_dropped = in_first && (half_free == 2'b00);

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      half_free <= 2'b11;
      write_active <= 1'b0;
      write_half <= 1'b0;
      record_dropped <= 1'b0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (start_taken && start_half == half[0]) begin
          half_free[half] <= 1'b0;
        end else if (release_valid && release_half == half[0]) begin
          half_free[half] <= 1'b1;
        end
      end
      if (in_first) begin
        write_active <= start_taken;
        write_half <= start_half;
      end
      record_dropped <= start_dropped;
    end
  end

  // Write stage
  logic                  buffer_write;
  logic                  buffer_half;
  logic                  buffer_sideband;
  logic [FFT_BITS-1:0]   buffer_bin;
  logic [CODE_WIDTH-1:0] buffer_code;

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= 1'b0;
    end else begin
      buffer_write <= in_valid && (in_first ? start_taken : write_active);
    end
  end

  always_ff @(posedge clk_dsp) begin
    buffer_half <= in_first ? start_half : write_half;
    buffer_sideband <= in_sideband;
    buffer_bin <= in_bin;
    buffer_code <= in_code;
  end

  // Gates awaiting their centroids, oldest first
  logic [1:0] pending_count;
  logic [1:0] pending_dropped;
  logic [1:0] pending_half;
  logic       done_taken;
  logic       done_half;

  assign done_taken = in_done && pending_count != 2'd0 && !pending_dropped[0];
  assign done_half = pending_half[0];

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      pending_count <= 2'd0;
      pending_dropped <= 2'b00;
      pending_half <= 2'b00;
    end else begin
      case ({in_first, in_done && pending_count != 2'd0})
        2'b10: begin
          pending_count <= pending_count + 2'd1;
          pending_dropped[pending_count[0]] <= start_dropped;
          pending_half[pending_count[0]] <= start_half;
        end
        2'b01: begin
          pending_count <= pending_count - 2'd1;
          pending_dropped[0] <= pending_dropped[1];
          pending_half[0] <= pending_half[1];
        end
        2'b11: begin
          if (pending_count == 2'd1) begin
            pending_dropped[0] <= start_dropped;
            pending_half[0] <= start_half;
          end else begin
            pending_dropped[0] <= pending_dropped[1];
            pending_half[0] <= pending_half[1];
            pending_dropped[1] <= start_dropped;
            pending_half[1] <= start_half;
          end
        end
        default: ;
      endcase
    end
  end

  // Settings and header fields per half
  logic signed [15:0]   half_kz [2];
  logic signed [15:0]   half_kx [2];
  logic [4:0]           half_gate [2];
  logic [7:0]           half_emission [2];
  logic [6:0]           half_history [2];
  logic [1:0]           half_zero [2];
  logic [FFT_BITS-1:0]  half_z [2];
  logic [FFT_BITS-1:0]  half_x [2];
  logic [15:0]          half_vz [2];
  logic [15:0]          half_vx [2];


  // Centroid sum and difference
  logic signed [SUM_WIDTH-1:0] sum_now;
  logic signed [SUM_WIDTH-1:0] centroid_sum;
  logic signed [SUM_WIDTH-1:0] centroid_difference;
  logic                        velocity_half;
  logic [2:0]                  velocity_step;

  assign sum_now = SUM_WIDTH'(in_centroid_plus) + SUM_WIDTH'(in_centroid_minus);

  logic centroid_enable;
  logic centroid_clk;

  assign centroid_enable = done_taken;

  vdp_clock_gate u_centroid_gate (
    .clk       (clk_dsp),
    .enable    (centroid_enable),
    .scan_en   (scan_en),
    .gated_clk (centroid_clk)
  );

  always_ff @(posedge centroid_clk) begin
    centroid_sum <= sum_now;
    centroid_difference <= SUM_WIDTH'(in_centroid_plus) - SUM_WIDTH'(in_centroid_minus);
    velocity_half <= done_half;
  end

  centroid_gated: assert property (@(posedge clk_dsp) disable iff (!rst_n) done_taken |-> centroid_enable)
    else $error("vdp_lane: centroids found their clock gate closed");

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      velocity_step <= 3'b000;
    end else begin
      velocity_step <= {velocity_step[1:0], done_taken};
    end
  end


  // Share one multiplier between vz and vx, with registered operands
  // The record is offered as soon as its centroids arrive. Its header leaves the lane four cycles
  // later at the earliest (queue grant, read, address stage, beat register), and vx is in place
  // one cycle before that.
  logic signed [15:0]              multiplier_k;
  logic signed [SUM_WIDTH-1:0]     multiplier_centroid;
  logic signed [PRODUCT_WIDTH-1:0] product;
  logic signed [PRODUCT_WIDTH-6:0] product_scaled;
  logic [15:0]                     velocity;

  // Clock the operands and the product only while a record's velocities are formed
  logic multiplier_enable;
  logic multiplier_clk;

  assign multiplier_enable = done_taken || velocity_step[0] || velocity_step[1];

  vdp_clock_gate u_multiplier_gate (
    .clk       (clk_dsp),
    .enable    (multiplier_enable),
    .scan_en   (scan_en),
    .gated_clk (multiplier_clk)
  );

  always_ff @(posedge multiplier_clk) begin
    if (done_taken) begin
      multiplier_k <= half_kz[done_half];
      multiplier_centroid <= sum_now;
    end else begin
      multiplier_k <= half_kx[velocity_half];
      multiplier_centroid <= centroid_difference;
    end
    product <= multiplier_k * multiplier_centroid;
  end

  multiplier_gated: assert property (@(posedge clk_dsp) disable iff (!rst_n)
                                     done_taken || velocity_step[0] || velocity_step[1] |-> multiplier_enable)
    else $error("vdp_lane: a velocity step found the multiplier clock gate closed");

  // Saturate the scaled product to 16 bits
  assign product_scaled = (PRODUCT_WIDTH - 5)'(product >>> 5);

  always_comb begin
    if (product_scaled > 32767) begin
      velocity = 16'h7fff;
    end else if (product_scaled < -32768) begin
      velocity = 16'h8000;
    end else begin
      velocity = product_scaled[15:0];
    end
  end

  // Write each half's settings, header fields, rounded centroids and velocities through its own clock gate
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic settings_load;
    logic header_load;
    logic velocity_load;
    logic fields_enable;
    logic fields_clk;

    assign settings_load = start_taken && start_half == 1'(half);
    assign header_load = done_taken && done_half == 1'(half);
    assign velocity_load = velocity_step != 3'b000 && velocity_half == 1'(half);
    assign fields_enable = settings_load || header_load || velocity_load;

    vdp_clock_gate u_fields_gate (
      .clk       (clk_dsp),
      .enable    (fields_enable),
      .scan_en   (scan_en),
      .gated_clk (fields_clk)
    );

    logic signed [15:0]  kz;
    logic signed [15:0]  kx;
    logic [4:0]          gate;
    logic [7:0]          emission;
    logic [6:0]          history;
    logic [1:0]          zero;
    logic [FFT_BITS-1:0] z;
    logic [FFT_BITS-1:0] x;
    logic [15:0]         vz;
    logic [15:0]         vx;

    always_ff @(posedge fields_clk) begin
      // Take Kz and Kx as the partition took them at the gate's start, held until its next gate start
      if (settings_load) begin
        kz <= result_kz;
        kx <= result_kx;
      end
      if (header_load) begin
        gate <= in_gate;
        emission <= in_emission;
        history <= in_history;
        zero <= in_zero;
      end
      if (velocity_load && velocity_step[0]) begin
        z <= FFT_BITS'(((SUM_WIDTH + 1)'(centroid_sum) + (SUM_WIDTH + 1)'(16)) >>> 5);
        x <= FFT_BITS'(((SUM_WIDTH + 1)'(centroid_difference) + (SUM_WIDTH + 1)'(16)) >>> 5);
      end
      if (velocity_load && velocity_step[1]) begin
        vz <= velocity;
      end
      if (velocity_load && velocity_step[2]) begin
        vx <= velocity;
      end
    end

    assign half_kz[half] = kz;
    assign half_kx[half] = kx;
    assign half_gate[half] = gate;
    assign half_emission[half] = emission;
    assign half_history[half] = history;
    assign half_zero[half] = zero;
    assign half_z[half] = z;
    assign half_x[half] = x;
    assign half_vz[half] = vz;
    assign half_vx[half] = vx;

    fields_gated: assert property (@(posedge clk_dsp) disable iff (!rst_n)
                                   settings_load || header_load || velocity_load |-> fields_enable)
      else $error("vdp_lane: a field of half %0d changed while its clock gate was closed", half);
  end

  // Complete records in gate order
  logic [1:0] full_count;
  logic [1:0] full_half;
  logic       full_push;
  logic       full_pop;

  assign full_push = done_taken;

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      full_count <= 2'd0;
      full_half <= 2'b00;
      record_ready <= 1'b0;
    end else begin
      case ({full_push, full_pop})
        2'b10: begin
          full_count <= full_count + 2'd1;
          full_half[full_count[0]] <= done_half;
          record_ready <= 1'b1;
        end
        2'b01: begin
          full_count <= full_count - 2'd1;
          full_half[0] <= full_half[1];
          record_ready <= full_count == 2'd2;
        end
        2'b11: begin
          if (full_count == 2'd1) begin
            full_half[0] <= done_half;
          end else begin
            full_half[0] <= full_half[1];
            full_half[1] <= done_half;
          end
        end
        default: ;
      endcase
    end
  end

  // Beat counter
  logic [BEAT_BITS-1:0] beat;
  logic                 read_half;
  logic                 header_beat;
  logic                 last_beat;

  assign header_beat = beat == '0;
  assign last_beat = beat == BEAT_BITS'(RECORD_BEATS - 1);
  assign full_pop = record_read && header_beat;

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
      read_half <= 1'b0;
    end else if (record_read) begin
      beat <= last_beat ? '0 : beat + BEAT_BITS'(1);
      if (header_beat) begin
        read_half <= full_half[0];
      end
    end
  end

  // Start bins of the two spectra
  logic [BEAT_BITS-1:0] beat_offset;
  logic                 lateral;
  logic [FFT_BITS-1:0]  block_base;
  logic [FFT_BITS-1:0]  read_z;
  logic [FFT_BITS-1:0]  read_x;
  logic [FFT_BITS-1:0]  start_plus;
  logic [FFT_BITS-1:0]  start_minus;

  assign beat_offset = beat - BEAT_BITS'(1);
  assign lateral = beat_offset[0];
  assign block_base = FFT_BITS'({beat_offset >> 1, 3'b000});
  assign read_z = half_z[read_half];
  assign read_x = half_x[read_half];
  assign start_plus = block_base + (lateral ? read_z : read_x);
  assign start_minus = lateral ? read_z - block_base - FFT_BITS'(7) : block_base - read_x;

  // Address stage
  logic                     address_valid;
  logic                     address_header;
  logic                     address_last;
  logic                     address_half;
  logic                     address_reverse;
  logic [2:0]               address_rotate_plus;
  logic [2:0]               address_rotate_minus;
  logic [7:0][ROW_BITS-1:0] address_row_plus;
  logic [7:0][ROW_BITS-1:0] address_row_minus;

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= record_read;
    end
  end

  // Clock the address stage only for a beat that is read
  logic address_enable;
  logic address_clk;

  assign address_enable = record_read;

  vdp_clock_gate u_address_gate (
    .clk       (clk_dsp),
    .enable    (address_enable),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_header <= header_beat;
    address_last <= last_beat;
    address_half <= header_beat ? full_half[0] : read_half;
    address_reverse <= lateral;
    address_rotate_plus <= start_plus[2:0];
    address_rotate_minus <= start_minus[2:0];
    for (int bank = 0; bank < 8; bank++) begin
      address_row_plus[bank] <= start_plus[FFT_BITS-1:3] + ROW_BITS'(bank < start_plus[2:0]);
      address_row_minus[bank] <= start_minus[FFT_BITS-1:3] + ROW_BITS'(bank < start_minus[2:0]);
    end
  end

  // Free a half once its last beat has been read
  assign release_valid = address_valid && address_last;
  assign release_half = address_half;

  // Spectrum buffer
  logic [7:0][CODE_WIDTH-1:0] bank_plus;
  logic [7:0][CODE_WIDTH-1:0] bank_minus;

  vdp_lane_buffer u_buffer (
    .clk_dsp         (clk_dsp),
    .scan_en         (scan_en),
    .write_valid     (buffer_write),
    .write_half      (buffer_half),
    .write_sideband  (buffer_sideband),
    .write_bin       (buffer_bin),
    .write_code      (buffer_code),
    .read_half       (address_half),
    .read_row_plus   (address_row_plus),
    .read_row_minus  (address_row_minus),
    .read_bank_plus  (bank_plus),
    .read_bank_minus (bank_minus)
  );

  // Rotate the banks into bin order
  logic [63:0]                bytes_plus;
  logic [63:0]                bytes_minus_ascending;
  logic [7:0][CODE_WIDTH-1:0] bytes_minus;

  assign bytes_plus = 64'({bank_plus, bank_plus} >> (8 * address_rotate_plus));
  assign bytes_minus_ascending = 64'({bank_minus, bank_minus} >> (8 * address_rotate_minus));

  // Reverse the minus bytes for the lateral beats
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (address_reverse) begin
        bytes_minus[j] = bytes_minus_ascending[8 * (7 - j) +: 8];
      end else begin
        bytes_minus[j] = bytes_minus_ascending[8 * j +: 8];
      end
    end
  end

  // Average the two spectra
  logic [63:0] average;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      average[8 * j +: 8] = CODE_WIDTH'(({1'b0, bytes_plus[8 * j +: 8]} + {1'b0, bytes_minus[j]} + 9'd1) >> 1);
    end
  end

  // Assemble the header
  logic [63:0] header;

  assign header = {
    1'b0,
    half_history[address_half],
    5'b00000,
    half_history[address_half] < 7'(FFT_POINTS),
    half_zero[address_half],
    half_vx[address_half],
    half_vz[address_half],
    half_emission[address_half],
    1'b0,
    half_gate[address_half],
    partition
  };

  // Output stage
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= address_valid;
      beat_first <= address_valid && address_header;
      beat_last <= address_valid && address_last;
    end
  end

  // Clock the beat register only for a valid beat
  logic beat_enable;
  logic beat_clk;

  assign beat_enable = address_valid;

  vdp_clock_gate u_beat_gate (
    .clk       (clk_dsp),
    .enable    (beat_enable),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= address_header ? header : average;
  end

  address_gated: assert property (@(posedge clk_dsp) disable iff (!rst_n) record_read |-> address_enable)
    else $error("vdp_lane: a beat read found the address clock gate closed");

  beat_gated: assert property (@(posedge clk_dsp) disable iff (!rst_n) address_valid |-> beat_enable)
    else $error("vdp_lane: a beat found the beat clock gate closed");

endmodule
