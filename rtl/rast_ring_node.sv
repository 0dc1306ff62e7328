// Configuration ring node

module rast_ring_node
  import rast_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // ring bytes
  input  logic [7:0]       in_data,
  input  logic             in_valid,
  output logic [7:0]       out_data,
  output logic             out_valid,

  // status from the crossing and the core
  input  logic             set_not_crossed,
  input  logic             core_error,
  input  logic             core_has_set,

  // committed set
  output logic             commit,
  output logic             committed_valid,
  output logic [CFG_W-1:0] committed_set
);

  localparam logic [7:0]  HOP_RESPONSE = 8'hFF;
  localparam logic [15:0] BLOCK_ID = 16'h5241;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_TS_RE = 7'h04;
  localparam logic [6:0] ADDR_TS_IM = 7'h05;
  localparam logic [6:0] ADDR_TA_RE = 7'h06;
  localparam logic [6:0] ADDR_TA_IM = 7'h07;
  localparam logic [6:0] ADDR_CS_RE = 7'h08;
  localparam logic [6:0] ADDR_CS_IM = 7'h09;
  localparam logic [6:0] ADDR_CA_RE = 7'h0A;
  localparam logic [6:0] ADDR_CA_IM = 7'h0B;

  logic [15:0] staged_shf_re;
  logic [15:0] staged_shf_im;
  logic [15:0] staged_abs_re;
  logic [15:0] staged_abs_im;
  logic [15:0] committed_shf_re;
  logic [15:0] committed_shf_im;
  logic [15:0] committed_abs_re;
  logic [15:0] committed_abs_im;
  logic        committed_valid_q;

  logic [1:0]  byte_index;
  logic        own_packet;
  logic        write_access;
  logic [6:0]  address;
  logic [7:0]  low_byte;
  logic [15:0] read_value;

  logic [15:0] status;
  logic [15:0] register_value;
  logic        write_strobe;
  logic [15:0] write_data;
  logic [7:0]  forward_byte;

  assign status = {12'h000, core_has_set, core_error, set_not_crossed, committed_valid_q};

  // Select the register named by byte 1
  always_comb begin
    case (in_data[6:0])
      ADDR_ID:    register_value = BLOCK_ID;
      ADDR_STATUS: register_value = status;
      ADDR_TS_RE: register_value = staged_shf_re;
      ADDR_TS_IM: register_value = staged_shf_im;
      ADDR_TA_RE: register_value = staged_abs_re;
      ADDR_TA_IM: register_value = staged_abs_im;
      ADDR_CS_RE: register_value = committed_shf_re;
      ADDR_CS_IM: register_value = committed_shf_im;
      ADDR_CA_RE: register_value = committed_abs_re;
      ADDR_CA_IM: register_value = committed_abs_im;
      default:    register_value = 16'h0000;
    endcase
  end

  // Rewrite the byte on its way through
  always_comb begin
    forward_byte = in_data;
    case (byte_index)
      2'd0: begin
        if (in_data == 8'h00) begin
          forward_byte = HOP_RESPONSE;
        end else if (in_data != HOP_RESPONSE) begin
          forward_byte = in_data - 1'b1;
        end
      end
      2'd2: begin
        if (own_packet && !write_access) begin
          forward_byte = read_value[7:0];
        end
      end
      2'd3: begin
        if (own_packet && !write_access) begin
          forward_byte = read_value[15:8];
        end
      end
      default: begin
        forward_byte = in_data;
      end
    endcase
  end

  assign write_strobe = in_valid && byte_index == 2'd3 && own_packet && write_access;
  assign write_data = {in_data, low_byte};

  // Track the packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_index <= 2'd0;
      own_packet <= 1'b0;
      write_access <= 1'b0;
      address <= '0;
      low_byte <= '0;
      read_value <= '0;
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= in_valid;
      if (in_valid) begin
        out_data <= forward_byte;
        byte_index <= byte_index + 1'b1;
        case (byte_index)
          2'd0: begin
            own_packet <= in_data == 8'h00;
          end
          2'd1: begin
            write_access <= in_data[7];
            address <= in_data[6:0];
            read_value <= register_value;
          end
          2'd2: begin
            low_byte <= in_data;
          end
          default: begin
            own_packet <= 1'b0;
          end
        endcase
      end
    end
  end

  // Write registers and commit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_shf_re <= '0;
      staged_shf_im <= '0;
      staged_abs_re <= '0;
      staged_abs_im <= '0;
      committed_shf_re <= '0;
      committed_shf_im <= '0;
      committed_abs_re <= '0;
      committed_abs_im <= '0;
      committed_valid_q <= 1'b0;
    end else if (write_strobe) begin
      case (address)
        ADDR_TS_RE: staged_shf_re <= write_data;
        ADDR_TS_IM: staged_shf_im <= write_data;
        ADDR_TA_RE: staged_abs_re <= write_data;
        ADDR_TA_IM: staged_abs_im <= write_data;
        ADDR_CONTROL: begin
          if (write_data[0]) begin
            committed_shf_re <= staged_shf_re;
            committed_shf_im <= staged_shf_im;
            committed_abs_re <= staged_abs_re;
            committed_abs_im <= staged_abs_im;
            committed_valid_q <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign commit = write_strobe && address == ADDR_CONTROL && write_data[0];
  assign committed_valid = committed_valid_q;
  assign committed_set = {committed_abs_im, committed_abs_re, committed_shf_im, committed_shf_re};

endmodule
