module ktls_payload_fifo (
  input  logic         clk,
  input  logic         reset,

  input  logic         write,
  input  logic [127:0] write_data,
  output logic         space,

  output logic         head_valid,
  output logic [127:0] head_data,
  input  logic         pop,

  output logic         empty
);

  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [7:0]   write_following;
  logic [7:0]   read_following;
  logic         full;
  logic         almost_full;
  logic         read;
  logic         read_landing;
  logic [127:0] read_data;
  logic         stored;

  ktls_rf_128x64 u_fifo_rf_low (
    .clk           (clk),
    .write         (write),
    .write_address (write_pointer[6:0]),
    .write_data    (write_data[63:0]),
    .read          (read),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_data[63:0])
  );

  ktls_rf_128x64 u_fifo_rf_high (
    .clk           (clk),
    .write         (write),
    .write_address (write_pointer[6:0]),
    .write_data    (write_data[127:64]),
    .read          (read),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_data[127:64])
  );

  // read ahead
  // a word is read only after the edge that wrote it, because the register
  // file returns the old word on a same-cycle read; a read is issued only
  // when the head is free for the word it returns
  assign stored = write_pointer != read_pointer;
  assign read = stored && !read_landing && (!head_valid || pop);
  assign full = (write_pointer - read_pointer) == 8'd128;
  assign almost_full = (write_pointer - read_pointer) == 8'd127;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      write_following <= 8'd1;
      read_following <= 8'd1;
      read_landing <= 1'b0;
      head_valid <= 1'b0;
      space <= 1'b1;
    end else begin
      // each pointer keeps its successor in a register, so the late write
      // and read only load it
      if (write) begin
        write_pointer <= write_following;
        write_following <= write_following + 8'd1;
      end
      if (read) begin
        read_pointer <= read_following;
        read_following <= read_following + 8'd1;
      end
      space <= write && !read ? !almost_full : (read && !write) || !full;
      read_landing <= read;

      if (!head_valid || pop) begin
        head_valid <= read_landing;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_landing) begin
      head_data <= read_data;
    end
  end

  assign empty = !stored && !read_landing && !head_valid;

endmodule
