module plu_axi
  import plu_pkg::*;
(
  input  logic clk,
  input  logic axi_clk,
  input  logic main_reset,
  input  logic main_reset_next,
  input  logic axi_reset,
  input  logic axi_reset_next,
  input  logic axi_edge,

  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,

  output logic [COORD_WIDTH-1:0] origin_x,
  output logic [COORD_WIDTH-1:0] origin_y,
  input  logic [NUM_CORES-1:0] illegal_event,
  input  logic [NUM_CORES-1:0] miss_event,
  input  logic [NUM_BANKS-1:0] nonowner_event,
  input  logic [NUM_BANKS-1:0] pool_short_event,
  input  logic phase_mismatch
);

  localparam logic [9:0] WORD_ORIGIN = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_POOL_SHORT_BANKS = 10'h002;
  localparam logic [9:0] WORD_ILLEGAL_OPS = 10'h003;
  localparam logic [9:0] WORD_NONOWNER_RELEASES = 10'h004;
  localparam logic [9:0] WORD_REGION_MISSES = 10'h005;
  localparam logic [9:0] WORD_PARAMS = 10'h006;

  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [4:0] increment);
    logic [32:0] sum;
    sum = {1'b0, count} + 33'(increment);
    return sum[32] ? '1 : sum[31:0];
  endfunction

  // both resets are sampled on axi_clk a stage early, so the readies change only at axi edges and open in the
  // first axi cycle that is wholly out of reset
  logic blocked;

  always_ff @(posedge axi_clk) begin
    blocked <= axi_reset_next | main_reset_next;
  end

  // write channel on axi_clk
  logic write_address_full;
  logic write_data_full;
  logic write_response_valid;
  logic [9:0] write_word;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic write_perform;
  logic write_in_map;
  logic write_error;

  assign s_axi_awready = !write_address_full && !write_response_valid && !blocked;
  assign s_axi_wready = !write_data_full && !write_response_valid && !blocked;
  assign s_axi_bvalid = write_response_valid;

  assign write_perform = write_address_full && write_data_full && !write_response_valid;
  assign write_in_map = write_word <= WORD_PARAMS;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_address_full <= 1'b0;
      write_data_full <= 1'b0;
      write_response_valid <= 1'b0;
    end else begin
      if (s_axi_awvalid && s_axi_awready) begin
        write_address_full <= 1'b1;
      end else if (write_perform) begin
        write_address_full <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        write_data_full <= 1'b1;
      end else if (write_perform) begin
        write_data_full <= 1'b0;
      end
      if (write_perform) begin
        write_response_valid <= 1'b1;
      end else if (s_axi_bready) begin
        write_response_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_word <= s_axi_awaddr[11:2];
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (write_perform) begin
      write_error <= !write_in_map;
    end
  end

  // okay or slverr
  assign s_axi_bresp = {write_error, 1'b0};

  // register writes land on clk at the axi edge that answers them
  logic register_write;
  logic write_origin;
  logic clear_pool_short;
  logic clear_phase_mismatch;
  logic clear_illegal_ops;
  logic clear_nonowner_releases;
  logic clear_region_misses;

  assign register_write = write_perform && axi_edge && !axi_reset;
  assign write_origin = register_write && (write_word == WORD_ORIGIN);
  assign clear_pool_short = register_write && (write_word == WORD_STATUS) && write_data[0];
  assign clear_phase_mismatch = register_write && (write_word == WORD_STATUS) && write_data[1];
  assign clear_illegal_ops = register_write && (write_word == WORD_ILLEGAL_OPS);
  assign clear_nonowner_releases = register_write && (write_word == WORD_NONOWNER_RELEASES);
  assign clear_region_misses = register_write && (write_word == WORD_REGION_MISSES);

  // origin
  always_ff @(posedge clk) begin
    if (main_reset) begin
      origin_x <= '0;
      origin_y <= '0;
    end else if (write_origin) begin
      if (write_strobe[0]) begin
        origin_x[7:0] <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        origin_x[10:8] <= write_data[10:8];
      end
      if (write_strobe[2]) begin
        origin_y[7:0] <= write_data[23:16];
      end
      if (write_strobe[3]) begin
        origin_y[10:8] <= write_data[26:24];
      end
    end
  end

  // slice events, registered at the end of the long wires
  logic [NUM_BANKS-1:0] nonowner_seen;
  logic [NUM_BANKS-1:0] pool_short_seen;

  always_ff @(posedge clk) begin
    nonowner_seen <= nonowner_event;
    pool_short_seen <= pool_short_event;
  end

  // sticky flags, a set wins over a clear
  logic pool_short;
  logic phase_mismatch_flag;
  logic [NUM_BANKS-1:0] pool_short_banks;

  always_ff @(posedge clk) begin
    if (main_reset) begin
      pool_short <= 1'b0;
      phase_mismatch_flag <= 1'b0;
      pool_short_banks <= '0;
    end else begin
      pool_short <= (|pool_short_seen) || (pool_short && !clear_pool_short);
      phase_mismatch_flag <= phase_mismatch || (phase_mismatch_flag && !clear_phase_mismatch);
      pool_short_banks <= pool_short_seen | (clear_pool_short ? '0 : pool_short_banks);
    end
  end

  // counters, a clear wins over an increment
  logic [31:0] illegal_ops;
  logic [31:0] nonowner_releases;
  logic [31:0] region_misses;
  logic [4:0] illegal_increment;
  logic [4:0] nonowner_sum;
  logic [4:0] nonowner_increment;
  logic [4:0] miss_increment;

  always_comb begin
    illegal_increment = '0;
    miss_increment = '0;
    for (int p = 0; p < NUM_CORES; p++) begin
      illegal_increment = illegal_increment + 5'(illegal_event[p]);
      miss_increment = miss_increment + 5'(miss_event[p]);
    end
  end

  // sixteen banks are summed a cycle ahead of the add
  always_comb begin
    nonowner_sum = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      nonowner_sum = nonowner_sum + 5'(nonowner_seen[b]);
    end
  end

  always_ff @(posedge clk) begin
    nonowner_increment <= nonowner_sum;
  end

  always_ff @(posedge clk) begin
    if (main_reset || clear_illegal_ops) begin
      illegal_ops <= '0;
    end else begin
      illegal_ops <= saturating_add(illegal_ops, illegal_increment);
    end
    if (main_reset || clear_nonowner_releases) begin
      nonowner_releases <= '0;
    end else begin
      nonowner_releases <= saturating_add(nonowner_releases, nonowner_increment);
    end
    if (main_reset || clear_region_misses) begin
      region_misses <= '0;
    end else begin
      region_misses <= saturating_add(region_misses, miss_increment);
    end
  end

  // read channel on axi_clk
  logic read_pending;
  logic read_valid;
  logic [9:0] read_word;
  logic [31:0] read_value;
  logic read_error;

  assign s_axi_arready = !read_pending && !read_valid && !blocked;
  assign s_axi_rvalid = read_valid;

  always_comb begin
    case (read_word)
      WORD_ORIGIN: read_value = {5'b0, origin_y, 5'b0, origin_x};
      WORD_STATUS: read_value = {30'b0, phase_mismatch_flag, pool_short};
      WORD_POOL_SHORT_BANKS: read_value = {16'b0, pool_short_banks};
      WORD_ILLEGAL_OPS: read_value = illegal_ops;
      WORD_NONOWNER_RELEASES: read_value = nonowner_releases;
      WORD_REGION_MISSES: read_value = region_misses;
      WORD_PARAMS: read_value = 32'(SLICE_QUEUE_DEPTH);
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (s_axi_arvalid && s_axi_arready) begin
        read_pending <= 1'b1;
      end else if (read_pending) begin
        read_pending <= 1'b0;
      end
      if (read_pending) begin
        read_valid <= 1'b1;
      end else if (s_axi_rready) begin
        read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_arvalid && s_axi_arready) begin
      read_word <= s_axi_araddr[11:2];
    end
    if (read_pending) begin
      s_axi_rdata <= read_value;
      read_error <= read_word > WORD_PARAMS;
    end
  end

  assign s_axi_rresp = {read_error, 1'b0};

endmodule
