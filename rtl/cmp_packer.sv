// Code packer

module cmp_packer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [32:0]  code,
  input  logic [5:0]   code_length,
  input  logic         code_valid,
  input  logic         code_last,
  input  logic         code_slot,
  output logic         write_valid,
  output logic         write_slot,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,
  output logic         done,
  output logic         done_over,
  output logic [12:0]  done_length
);

  // Clock the packer only while it has work
  logic gated_clk;
  logic busy;
  logic shift_valid;
  logic flush_pending;

  assign busy = rst | code_valid | shift_valid | flush_pending | write_valid | done;

  cmp_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Place each code behind the bits already held (P1)
  logic [6:0]   fill;
  logic [15:0]  total;
  logic [7:0]   fill_sum;
  logic [15:0]  total_next;
  logic [160:0] shifted;
  logic         shift_wrap;
  logic         shift_spill;
  logic         shift_last;
  logic         shift_slot;
  logic [15:0]  shift_total;

  assign fill_sum = {1'b0, fill} + {2'd0, code_length};
  assign total_next = total + {10'd0, code_length};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      fill <= '0;
      total <= '0;
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= code_valid;
      if (code_valid) begin
        fill <= code_last ? 7'd0 : fill_sum[6:0];
        total <= code_last ? 16'd0 : total_next;
      end
    end
    shifted <= {128'd0, code} << fill;
    shift_wrap <= fill_sum[7];
    shift_spill <= fill_sum[6:0] != 7'd0;
    shift_last <= code_last;
    shift_slot <= code_slot;
    shift_total <= total_next;
  end

  // Merge into the accumulator and emit full words (P2)
  // The last word of a page can need two writes, so the second one goes out
  // in the next cycle, while the next page's first code enters an empty
  // accumulator; that code never fills a word.
  logic [127:0] accumulator;
  logic [127:0] merged;
  logic [8:0]   word_count;
  logic         emit;
  logic         page_end;
  logic         flush_next;

  assign merged = (flush_pending ? 128'd0 : accumulator) | shifted[127:0];
  assign emit = shift_valid & (shift_wrap | shift_last);
  assign flush_next = shift_last & shift_wrap & shift_spill;
  assign page_end = shift_last & !flush_next;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      done <= 1'b0;
      flush_pending <= 1'b0;
      word_count <= '0;
    end else if (flush_pending) begin
      write_valid <= !word_count[8];
      done <= 1'b1;
      flush_pending <= 1'b0;
      word_count <= '0;
    end else if (emit) begin
      write_valid <= !word_count[8];
      done <= page_end;
      flush_pending <= flush_next;
      word_count <= page_end ? 9'd0 : word_count + 9'd1;
    end else begin
      write_valid <= 1'b0;
      done <= 1'b0;
    end
  end

  // Stop writing past 256 words, where the page goes raw
  always_ff @(posedge gated_clk) begin
    if (flush_pending) begin
      write_data <= accumulator;
      write_address <= word_count[7:0];
    end else if (emit) begin
      write_data <= merged;
      write_address <= word_count[7:0];
      write_slot <= shift_slot;
    end
  end

  // Clear in reset, as the first page merges into it
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      accumulator <= '0;
    end else if (shift_valid) begin
      if (shift_wrap | shift_last) begin
        accumulator <= {95'd0, shifted[160:128]};
      end else begin
        accumulator <= merged;
      end
    end else if (flush_pending) begin
      accumulator <= '0;
    end
  end

  // Page length in bytes, rounded up
  always_ff @(posedge gated_clk) begin
    if (shift_valid & shift_last) begin
      done_over <= shift_total > 16'd32768;
      done_length <= 13'((shift_total + 16'd7) >> 3);
    end
  end

endmodule
