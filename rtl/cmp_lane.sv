// Compression lane

module cmp_lane #(
  parameter int DICT_DEPTH = 64
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic         in_free,
  input  logic         in_write,
  input  logic [7:0]   in_address,
  input  logic [127:0] in_data,
  input  logic         in_last,
  input  logic         in_framing,
  input  logic         in_force_raw,
  output logic         out_valid,
  output logic         out_raw,
  output logic [12:0]  out_length,
  output logic [31:0]  out_crc,
  output logic         out_framing,
  input  logic         out_read,
  input  logic [7:0]   out_address,
  output logic [127:0] out_data,
  input  logic         out_done,
  output logic         busy
);

  // Buffer control
  logic        fill_slot;
  logic [1:0]  force_raw;
  logic        reader_ready;
  logic        page_start;
  logic        start_slot;
  logic        head_slot;
  logic        crc_done;
  logic [31:0] crc;
  logic        write_valid;
  logic        write_slot;
  logic [7:0]  write_address;
  logic [127:0] write_data;
  logic        page_done;
  logic        done_over;
  logic [12:0] done_length;
  logic [31:0] tuple;
  logic        tuple_valid;
  logic        tuple_first;
  logic        tuple_last;
  logic        tuple_slot;

  cmp_lane_control u_control (
    .clk          (clk),
    .rst          (rst),
    .in_free      (in_free),
    .in_write     (in_write),
    .in_last      (in_last),
    .in_framing   (in_framing),
    .in_force_raw (in_force_raw),
    .fill_slot    (fill_slot),
    .force_raw    (force_raw),
    .reader_ready (reader_ready),
    .page_start   (page_start),
    .start_slot   (start_slot),
    .tuple_slot   (tuple_slot),
    .crc_done     (crc_done),
    .crc          (crc),
    .page_done    (page_done),
    .done_slot    (write_slot),
    .done_over    (done_over),
    .done_length  (done_length),
    .out_valid    (out_valid),
    .out_raw      (out_raw),
    .out_length   (out_length),
    .out_crc      (out_crc),
    .out_framing  (out_framing),
    .head_slot    (head_slot),
    .out_done     (out_done),
    .busy         (busy)
  );

  // Page reader (R0 to R2)
  logic         read_enable;
  logic         read_slot;
  logic [7:0]   read_address;
  logic [127:0] input_data [2];

  cmp_page_reader u_reader (
    .clk          (clk),
    .rst          (rst),
    .start        (page_start),
    .start_slot   (start_slot),
    .ready        (reader_ready),
    .read_enable  (read_enable),
    .read_slot    (read_slot),
    .read_address (read_address),
    .read_data0   (input_data[0]),
    .read_data1   (input_data[1]),
    .tuple        (tuple),
    .tuple_valid  (tuple_valid),
    .tuple_first  (tuple_first),
    .tuple_last   (tuple_last),
    .tuple_slot   (tuple_slot)
  );

  // Page CRC beside T (R2)
  cmp_crc32 u_crc (
    .clk   (clk),
    .rst   (rst),
    .data  (tuple),
    .valid (tuple_valid),
    .first (tuple_first),
    .last  (tuple_last),
    .crc   (crc),
    .done  (crc_done)
  );

  // Dictionary search and update (S)
  logic [4*DICT_DEPTH-1:0] match_mask;
  logic [31:0]             match_tuple;
  logic                    match_valid;
  logic                    match_last;
  logic                    match_slot;

  cmp_dictionary #(
    .DICT_DEPTH (DICT_DEPTH)
  ) u_dictionary (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .tuple       (tuple),
    .tuple_valid (tuple_valid),
    .tuple_last  (tuple_last),
    .tuple_slot  (tuple_slot),
    .match_mask  (match_mask),
    .match_tuple (match_tuple),
    .match_valid (match_valid),
    .match_last  (match_last),
    .match_slot  (match_slot)
  );

  // Best match and code word (C1, C2)
  logic [32:0] code;
  logic [5:0]  code_length;
  logic        code_valid;
  logic        code_last;
  logic        code_slot;

  cmp_match_coder #(
    .DICT_DEPTH (DICT_DEPTH)
  ) u_coder (
    .clk         (clk),
    .rst         (rst),
    .match_mask  (match_mask),
    .match_tuple (match_tuple),
    .match_valid (match_valid),
    .match_last  (match_last),
    .match_slot  (match_slot),
    .code        (code),
    .code_length (code_length),
    .code_valid  (code_valid),
    .code_last   (code_last),
    .code_slot   (code_slot)
  );

  // Packer (P1, P2)
  cmp_packer u_packer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .code          (code),
    .code_length   (code_length),
    .code_valid    (code_valid),
    .code_last     (code_last),
    .code_slot     (code_slot),
    .write_valid   (write_valid),
    .write_slot    (write_slot),
    .write_address (write_address),
    .write_data    (write_data),
    .done          (page_done),
    .done_over     (done_over),
    .done_length   (done_length)
  );

  // Input buffer ports: fill, reader and raw sends never meet on one buffer
  logic [1:0] fill_write;
  logic [1:0] reader_read;
  logic [1:0] send_input;
  logic [1:0] input_enable;
  logic [7:0] input_address [2];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      fill_write[j] = in_write & (fill_slot == 1'(j));
      reader_read[j] = read_enable & (read_slot == 1'(j));
      send_input[j] = out_read & (head_slot == 1'(j)) & out_raw;
      input_enable[j] = fill_write[j] | reader_read[j] | send_input[j];
      input_address[j] = ({8{fill_write[j]}} & in_address) | ({8{reader_read[j]}} & read_address) | ({8{send_input[j]}} & out_address);
    end
  end

  cmp_sram_256x128 u_ibuf0 (
    .clk        (clk),
    .enable     (input_enable[0]),
    .write      (fill_write[0]),
    .address    (input_address[0]),
    .write_data (in_data),
    .read_data  (input_data[0])
  );

  cmp_sram_256x128 u_ibuf1 (
    .clk        (clk),
    .enable     (input_enable[1]),
    .write      (fill_write[1]),
    .address    (input_address[1]),
    .write_data (in_data),
    .read_data  (input_data[1])
  );

  // Output buffer ports: the packer and coded sends never meet on one buffer
  // Writes of a page that was given as raw are dropped, as the gather sends
  // its input buffer.
  logic [1:0]   packer_write;
  logic [1:0]   send_output;
  logic [1:0]   output_enable;
  logic [7:0]   output_address [2];
  logic [127:0] output_data [2];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      packer_write[j] = write_valid & (write_slot == 1'(j)) & !force_raw[j];
      send_output[j] = out_read & (head_slot == 1'(j)) & !out_raw;
      output_enable[j] = packer_write[j] | send_output[j];
      output_address[j] = packer_write[j] ? write_address : out_address;
    end
  end

  cmp_sram_256x128 u_obuf0 (
    .clk        (clk),
    .enable     (output_enable[0]),
    .write      (packer_write[0]),
    .address    (output_address[0]),
    .write_data (write_data),
    .read_data  (output_data[0])
  );

  cmp_sram_256x128 u_obuf1 (
    .clk        (clk),
    .enable     (output_enable[1]),
    .write      (packer_write[1]),
    .address    (output_address[1]),
    .write_data (write_data),
    .read_data  (output_data[1])
  );

  // Send register beside the macros
  // Only the buffer read in the previous cycle is selected, so a macro that
  // was idle never reaches out_data.
  logic [1:0] sent_input;
  logic [1:0] sent_output;

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_input <= '0;
      sent_output <= '0;
    end else begin
      sent_input <= send_input;
      sent_output <= send_output;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= ({128{sent_input[0]}} & input_data[0]) | ({128{sent_input[1]}} & input_data[1]) | ({128{sent_output[0]}} & output_data[0]) | ({128{sent_output[1]}} & output_data[1]);
  end

endmodule
