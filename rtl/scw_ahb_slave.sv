module scw_ahb_slave (
  input  logic        fabric_clk,
  input  logic        fabric_rst,
  input  logic        core_down,

  input  logic        ahb_hsel,
  input  logic        ahb_hready,
  input  logic        ahb_hwrite,
  input  logic [7:0]  ahb_haddr,
  // htrans[0] tells SEQ from NONSEQ and BUSY from IDLE, which a single-word slave treats alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        request_start,
  output logic        request_write,
  output logic [3:0]  request_index,
  output logic [31:0] request_wdata,
  input  logic        request_idle,
  input  logic        request_done,
  input  logic [31:0] response_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5343_5701;

  typedef enum logic [2:0] {
    READY,
    ERROR_FIRST,
    ERROR_SECOND,
    CORE_ISSUE,
    CORE_WAIT
  } state_t;

  // address phase decode
  logic       transfer;
  logic [3:0] index;
  logic       mapped;
  logic       legal;
  logic       is_id;

  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign index = ahb_haddr[5:2];
  assign is_id = index == 4'd0;

  always_comb begin
    case (index)
      4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd8, 4'd9, 4'd10: mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
  end

  assign legal = mapped && (ahb_haddr[7:6] == 2'b00) && (ahb_haddr[1:0] == 2'b00) && (ahb_hsize == 3'b010);

  // data phase
  state_t state;
  logic   write_q;
  logic [3:0] index_q;
  logic   hreadyout_q;
  logic   hresp_q;
  logic [31:0] hrdata_q;
  logic   accept;

  assign accept = hreadyout_q && transfer;

  // The bus may start a transfer in the first cycle after fabric_rst_n rises, two edges before the synchronizer
  // releases this slave, and that transfer is served. window_idle_q is low at the edge after one was taken under
  // fabric_rst, and only then does the reset spare an error response already begun. The register loads at every
  // edge, so with the master driving IDLE while fabric_rst_n is low, the slave is reset at each edge of the
  // reset but that one, whatever its state.
  logic window_idle_q;
  logic hold_reset;

  assign hold_reset = fabric_rst && !transfer && (window_idle_q || state != ERROR_FIRST);

  always_ff @(posedge fabric_clk)
    window_idle_q <= !(fabric_rst && transfer);

  always_ff @(posedge fabric_clk) begin
    if (hold_reset) begin
      state <= READY;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= '0;
    end else begin
      case (state)
        READY, ERROR_SECOND: begin
          hresp_q <= 1'b0;
          hreadyout_q <= 1'b1;
          state <= READY;
          if (accept && (!legal || (!is_id && core_down))) begin
            state <= ERROR_FIRST;
            hreadyout_q <= 1'b0;
            hresp_q <= 1'b1;
          end else if (accept && !is_id) begin
            state <= CORE_ISSUE;
            hreadyout_q <= 1'b0;
          end else if (accept && !ahb_hwrite) begin
            hrdata_q <= ID_VALUE;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          hreadyout_q <= 1'b1;
        end
        CORE_ISSUE: begin
          if (core_down) begin
            state <= ERROR_FIRST;
            hresp_q <= 1'b1;
          end else if (request_idle) begin
            state <= CORE_WAIT;
          end
        end
        CORE_WAIT: begin
          if (core_down) begin
            state <= ERROR_FIRST;
            hresp_q <= 1'b1;
          end else if (request_done) begin
            state <= READY;
            hreadyout_q <= 1'b1;
            if (!write_q)
              hrdata_q <= response_rdata;
          end
        end
        default: state <= READY;
      endcase
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (accept) begin
      write_q <= ahb_hwrite;
      index_q <= index;
    end
  end

  // the write data is on the bus in the data phase, and stays there while hreadyout is low
  assign request_start = (state == CORE_ISSUE) && !core_down && request_idle;
  assign request_write = write_q;
  assign request_index = index_q;
  assign request_wdata = ahb_hwdata;

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;

endmodule
