// Coverage accumulator

module rast_accum #(
  parameter int COLUMNS = 4
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 span_valid,
  input  logic                 span_buf,
  input  logic [6:0]           span_addr,
  input  logic [2:0]           span_offset,
  input  logic [COLUMNS*8-1:0] span_cov,
  output logic [1:0]           fill_read,
  output logic [6:0]           fill_address,
  input  logic [1:0][63:0]     read_data,
  output logic [1:0]           write_enable,
  output logic [6:0]           write_address,
  output logic [63:0]          write_data,
  input  logic [1:0]           written_clear,
  input  logic                 drain_buf,
  input  logic [6:0]           drain_address,
  output logic                 drain_written,
  output logic                 drain_hit,
  output logic [63:0]          last_word
);

  logic [1:0][127:0] written;
  logic [63:0]       addend;
  logic              bypass_hit;
  logic              touched;
  logic              modify_valid;
  logic              modify_buf;
  logic [6:0]        modify_address;
  logic [63:0]       modify_addend;
  logic              select_bypass;
  logic [1:0]        select_memory;
  logic [63:0]       bypass_word;
  logic [63:0]       operand;
  logic [7:0][8:0]   byte_total;
  logic [63:0]       sum;

  // issue the read
  always_comb begin
    fill_read = '0;
    fill_read[span_buf] = span_valid;
  end

  assign fill_address = span_addr;

  // Coverage past byte 7 is dropped, because a span never straddles two words.
  assign addend = 64'(span_cov) << {span_offset, 3'b000};

  // look up the old word's source
  assign bypass_hit = modify_valid && modify_buf == span_buf && modify_address == span_addr;
  assign touched = written[span_buf][span_addr];

  // register the read stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      modify_valid <= 1'b0;
      select_bypass <= 1'b0;
      select_memory <= '0;
    end else begin
      modify_valid <= span_valid;
      select_bypass <= span_valid && bypass_hit;
      select_memory[0] <= span_valid && !bypass_hit && touched && !span_buf;
      select_memory[1] <= span_valid && !bypass_hit && touched && span_buf;
    end
  end

  always_ff @(posedge clk) begin
    modify_buf <= span_buf;
    modify_address <= span_addr;
    modify_addend <= addend;
  end

  // One select is hot at most, and none gives zero for a first touch.
  assign operand = ({64{select_bypass}} & bypass_word)
                 | ({64{select_memory[0]}} & read_data[0])
                 | ({64{select_memory[1]}} & read_data[1]);

  // add with saturation
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      byte_total[k] = {1'b0, operand[8*k +: 8]} + {1'b0, modify_addend[8*k +: 8]};
      sum[8*k +: 8] = byte_total[k][8] ? 8'hFF : byte_total[k][7:0];
    end
  end

  // write back
  always_comb begin
    write_enable = '0;
    write_enable[modify_buf] = modify_valid;
  end

  assign write_address = modify_address;
  assign write_data = sum;

  always_ff @(posedge clk) begin
    bypass_word <= sum;
  end

  // track written words
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!reset_n || written_clear[b]) begin
        written[b] <= '0;
      end else if (write_enable[b]) begin
        written[b][modify_address] <= 1'b1;
      end
    end
  end

  assign drain_written = written[drain_buf][drain_address];

  // flag a drain read of the word being written
  assign drain_hit = modify_valid && modify_buf == drain_buf && modify_address == drain_address;
  assign last_word = bypass_word;

endmodule
