// AHB-Lite control and status registers on the fabric clock.
module aru_ahb_regs #(
  parameter int LANES = 4
) (
  input  logic        clk_fab,
  input  logic        fab_rst,

  // AHB-LITE SLAVE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // CONTROL AND STATUS
  output logic        fab_enable,
  output logic [7:0]  fab_base_tag,
  output logic        fab_clear_start,
  input  logic        fab_core_in_reset,
  input  logic        fab_clear_busy,
  input  logic [7:0]  fab_occupied,
  input  logic        fab_waiting,
  input  logic        fab_busy,
  input  logic [15:0] fab_dup_count,
  input  logic [15:0] fab_range_count,
  input  logic [15:0] fab_frame_count
);

  // WORD ADDRESSES
  localparam logic [9:0] ADDRESS_CTRL = 10'h000;
  localparam logic [9:0] ADDRESS_BASE_TAG = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_DUP_COUNT = 10'h003;
  localparam logic [9:0] ADDRESS_RANGE_COUNT = 10'h004;
  localparam logic [9:0] ADDRESS_FRAME_COUNT = 10'h005;
  localparam logic [9:0] ADDRESS_ID = 10'h006;

  localparam logic [31:0] ID_VALUE = 32'h4152_0100 | 32'(LANES);

  // Zero wait states, always OKAY; hsize is not decoded, every access is a word
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // ADDRESS PHASE
  logic       transfer;
  logic       read_transfer;
  logic [9:0] word_address;

  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign read_transfer = transfer & ~ahb_hwrite;
  assign word_address = ahb_haddr[11:2];

  // WRITE DATA PHASE
  logic write_ctrl_q;
  logic write_base_tag_q;

  always_ff @(posedge clk_fab) begin
    if (fab_rst) begin
      write_ctrl_q <= 1'b0;
      write_base_tag_q <= 1'b0;
    end else begin
      write_ctrl_q <= transfer & ahb_hwrite & (word_address == ADDRESS_CTRL);
      write_base_tag_q <= transfer & ahb_hwrite & (word_address == ADDRESS_BASE_TAG);
    end
  end

  // CONTROL REGISTERS
  logic       enable_q;
  logic       enable_next;
  logic [7:0] base_tag_q;
  logic [7:0] base_tag_next;

  // The core's reset overrides a write of ENABLE
  always_comb begin
    enable_next = enable_q;
    if (fab_core_in_reset) begin
      enable_next = 1'b0;
    end else if (write_ctrl_q) begin
      enable_next = ahb_hwdata[0];
    end
  end

  assign base_tag_next = write_base_tag_q ? ahb_hwdata[7:0] : base_tag_q;

  always_ff @(posedge clk_fab) begin
    if (fab_rst) begin
      enable_q <= 1'b0;
      base_tag_q <= '0;
    end else begin
      enable_q <= enable_next;
      base_tag_q <= base_tag_next;
    end
  end

  assign fab_enable = enable_q;
  assign fab_base_tag = base_tag_q;
  assign fab_clear_start = write_ctrl_q & ahb_hwdata[1];

  // READ DATA
  // Read data is registered in the address phase, so it is taken from the next
  // register values to return a write made by the transfer just before.
  logic [31:0] read_value;
  logic [31:0] read_data_q;

  always_comb begin
    read_value = '0;
    case (word_address)
      ADDRESS_CTRL: begin
        read_value[0] = enable_next;
        read_value[1] = fab_clear_busy | fab_clear_start;
      end
      ADDRESS_BASE_TAG: begin
        read_value[7:0] = base_tag_next;
      end
      ADDRESS_STATUS: begin
        read_value[0] = fab_core_in_reset;
        read_value[1] = fab_waiting;
        read_value[2] = fab_busy;
        read_value[15:8] = fab_occupied;
      end
      ADDRESS_DUP_COUNT: begin
        read_value[15:0] = fab_dup_count;
      end
      ADDRESS_RANGE_COUNT: begin
        read_value[15:0] = fab_range_count;
      end
      ADDRESS_FRAME_COUNT: begin
        read_value[15:0] = fab_frame_count;
      end
      ADDRESS_ID: begin
        read_value = ID_VALUE;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  always_ff @(posedge clk_fab) begin
    if (fab_rst) begin
      read_data_q <= '0;
    end else if (read_transfer) begin
      read_data_q <= read_value;
    end else begin
      read_data_q <= '0;
    end
  end

  assign ahb_hrdata = read_data_q;

endmodule
