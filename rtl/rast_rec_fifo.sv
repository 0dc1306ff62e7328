// Record input FIFO

module rast_rec_fifo #(
  parameter int WIDTH = 109,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop,
  output logic             credit
);

  // The head register is one of the DEPTH entries, so the store holds one fewer.
  localparam int STORE = DEPTH - 1;
  localparam int POINTER_W = STORE > 1 ? $clog2(STORE) : 1;
  localparam int COUNT_W = $clog2(STORE + 1);

  logic                        in_valid_q;
  logic [WIDTH-1:0]            in_data_q;
  logic [STORE-1:0][WIDTH-1:0] store;
  logic [POINTER_W-1:0]        write_pointer;
  logic [POINTER_W-1:0]        read_pointer;
  logic [COUNT_W-1:0]          count;
  logic                        head_open;
  logic                        store_read;
  logic                        bypass;
  logic                        store_write;

  function automatic logic [POINTER_W-1:0] next_pointer(input logic [POINTER_W-1:0] pointer);
    logic [POINTER_W-1:0] next;
    if (pointer == POINTER_W'(STORE - 1)) begin
      next = '0;
    end else begin
      next = pointer + 1'b1;
    end
    return next;
  endfunction

  // register the input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= in_data;
  end

  // choose the head source
  assign head_open = !out_valid || out_pop;
  assign store_read = head_open && count != '0;
  assign bypass = head_open && count == '0 && in_valid_q;

  // A record sent to a full store is lost, because only a sender that breaks
  // the credit rule can fill it.
  assign store_write = in_valid_q && !bypass && (count != COUNT_W'(STORE) || store_read);

  // load the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (head_open) begin
      out_valid <= count != '0 || in_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (store_read) begin
      out_data <= store[read_pointer];
    end else if (bypass) begin
      out_data <= in_data_q;
    end
  end

  // write the store and move its pointers
  always_ff @(posedge clk) begin
    if (store_write) begin
      store[write_pointer] <= in_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (store_write) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (store_read) begin
        read_pointer <= next_pointer(read_pointer);
      end
      count <= count + COUNT_W'(store_write) - COUNT_W'(store_read);
    end
  end

  // return a credit for every record taken from the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= out_valid && out_pop;
    end
  end

endmodule
