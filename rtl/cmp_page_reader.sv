// Input buffer reader

module cmp_page_reader (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic         start_slot,
  output logic         ready,
  output logic         read_enable,
  output logic         read_slot,
  output logic [7:0]   read_address,
  input  logic [127:0] read_data0,
  input  logic [127:0] read_data1,
  output logic [31:0]  tuple,
  output logic         tuple_valid,
  output logic         tuple_first,
  output logic         tuple_last,
  output logic         tuple_slot
);

  // Tuple counter (R0)
  logic       running;
  logic [9:0] count;
  logic       slot;

  assign ready = !running | (count == 10'd1023);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      count <= '0;
      slot <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      count <= '0;
      slot <= start_slot;
    end else if (ready) begin
      running <= 1'b0;
    end else begin
      count <= count + 10'd1;
    end
  end

  // Read a word for every fourth tuple
  assign read_enable = running & (count[1:0] == 2'd0);
  assign read_slot = slot;
  assign read_address = count[9:2];

  // Word register beside the macros (R1)
  logic         fetch_valid;
  logic [1:0]   fetch_index;
  logic         fetch_first;
  logic         fetch_last;
  logic         fetch_slot;
  logic [127:0] word;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= running;
    end
    fetch_index <= count[1:0];
    fetch_first <= count == 10'd0;
    fetch_last <= count == 10'd1023;
    fetch_slot <= slot;
  end

  // Capture read data only in the cycle after its read
  always_ff @(posedge clk) begin
    if (fetch_valid & (fetch_index == 2'd0)) begin
      word <= fetch_slot ? read_data1 : read_data0;
    end
  end

  // Tuple select (R2)
  logic [1:0] select_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      tuple_valid <= 1'b0;
    end else begin
      tuple_valid <= fetch_valid;
    end
    select_index <= fetch_index;
    tuple_first <= fetch_first;
    tuple_last <= fetch_last;
    tuple_slot <= fetch_slot;
  end

  assign tuple = word[32 * select_index +: 32];

endmodule
