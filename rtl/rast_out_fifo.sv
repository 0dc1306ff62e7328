// Pixel output FIFO

module rast_out_fifo #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         write_valid,
  input  logic [127:0] write_data,
  output logic [127:0] pix_data,
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic         pop
);

  localparam int STORE = DEPTH - 1;
  localparam int POINTER_W = $clog2(STORE);
  localparam int COUNT_W = $clog2(STORE + 1);

  logic [STORE-1:0][127:0] store;
  logic [127:0]            store_head;
  logic [POINTER_W-1:0]    read_pointer;
  logic [POINTER_W-1:0]    write_pointer;
  logic [COUNT_W-1:0]      store_count;
  logic                    head_free;
  logic                    store_empty;
  logic                    take_store;
  logic                    take_write;
  logic                    push_store;
  logic                    head_load;

  // The head register drives the port, and the store behind it refills the head.
  assign pop = pix_valid && pix_ready;
  assign head_free = !pix_valid || pix_ready;
  assign store_empty = store_count == '0;
  assign take_store = head_free && !store_empty;
  assign take_write = head_free && store_empty && write_valid;
  assign push_store = write_valid && !take_write;
  assign head_load = !store_empty || write_valid;

  // update the head
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pix_valid <= 1'b0;
    end else if (head_free) begin
      pix_valid <= head_load;
    end
  end

  always_comb begin
    store_head = '0;
    for (int k = 0; k < STORE; k++) begin
      if (read_pointer == POINTER_W'(k)) begin
        store_head = store[k];
      end
    end
  end

  // Choose the head's source ahead of pix_ready, which then only enables the load.
  always_ff @(posedge clk) begin
    if (head_free && head_load) begin
      pix_data <= store_empty ? write_data : store_head;
    end
  end

  // update the store
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      store_count <= '0;
    end else begin
      if (take_store) begin
        read_pointer <= read_pointer == POINTER_W'(STORE - 1) ? '0 : read_pointer + 1'b1;
      end
      if (push_store) begin
        write_pointer <= write_pointer == POINTER_W'(STORE - 1) ? '0 : write_pointer + 1'b1;
      end
      store_count <= store_count + COUNT_W'(push_store) - COUNT_W'(take_store);
    end
  end

  // Write the free slot under the write pointer even when the word goes
  // straight to the head, to keep pix_ready off the slot enables.
  always_ff @(posedge clk) begin
    for (int k = 0; k < STORE; k++) begin
      if (write_valid && write_pointer == POINTER_W'(k)) begin
        store[k] <= write_data;
      end
    end
  end

endmodule
