// Ocana-CMP top-level testbench

`timescale 1ns/1ps

module ocana_cmp_tb;
  import cmp_model_pkg::*;

  // Register offsets
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam bit [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam bit [11:0] ADDR_PAGES_IN = 12'h014;
  localparam bit [11:0] ADDR_PAGES_OUT = 12'h018;
  localparam bit [11:0] ADDR_RAW_PAGES = 12'h01C;
  localparam bit [11:0] ADDR_FRAMING_ERRORS = 12'h020;
  localparam bit [11:0] ADDR_BYTES_OUT = 12'h024;
  localparam bit [31:0] ID_VALUE = 32'h4F434D50;

  localparam bit [1:0] CTRL_PAUSE = 2'b01;
  localparam bit [1:0] CTRL_FORCE_RAW = 2'b10;

  // Page data kinds
  localparam int KIND_ZERO = 0;
  localparam int KIND_RANDOM = 1;
  localparam int KIND_SMALL = 2;
  localparam int KIND_TEXT = 3;
  localparam int KIND_WORDS = 4;
  localparam int KIND_COUNTER = 5;
  localparam int KIND_SPARSE = 6;
  localparam int KIND_MIXED = 7;
  localparam int KIND_REPEAT_END = 8;
  localparam int KIND_COUNT = 9;

  // Output ready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  localparam real HCLK_PERIOD = 2.5;

  // Cycles before a header that the short-reset sweep covers
  localparam int SHORT_RESET_OFFSETS = 20;

  // Ports
  logic         clk;
  logic         rst_n;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  ocana_cmp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The only slave on the bus closes its own transfers
  assign hready = hreadyout;

  // Run settings
  string test_name;
  int seed;
  real clk_period;
  real watchdog_ns;

  // Scoreboard state
  longint cycle;
  int errors;
  int packets_checked;
  int pages_decoded;

  // Random streams, one for each activity
  bit [63:0] data_state;
  bit [63:0] gap_state;
  bit [63:0] ready_state;
  bit [63:0] bus_state;

  function automatic bit [31:0] step_random(ref bit [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32] ^ state[31:0];
  endfunction

  function automatic bit [31:0] data_random();
    return step_random(data_state);
  endfunction

  function automatic int data_range(int low, int high);
    return low + int'(data_random() % 32'(high - low + 1));
  endfunction

  function automatic bit [127:0] data_beat();
    return {data_random(), data_random(), data_random(), data_random()};
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("%0.1f ns ERROR: %s", $realtime, message);
    end
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.176;
    end
    clk = 1'b0;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #0.37;
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  // Control value tracking

  // Set of CTRL values that the core may hold, one bit for each value
  bit [3:0] ctrl_possible;
  bit [1:0] ctrl_value;
  int ctrl_writes;
  bit ctrl_written;
  int fabric_resets;
  realtime fabric_rise_time;

  function automatic void note_ctrl_write(bit [1:0] value);
    ctrl_value = value;
    ctrl_possible |= 4'b0001 << value;
    ctrl_writes++;
    ctrl_written = 1'b1;
  endfunction

  // Counter model, with a history for reads taken during traffic

  int unsigned model_pages_in;
  int unsigned model_pages_started;
  int unsigned model_framing;
  int unsigned model_pages_out;
  int unsigned model_raw_pages;
  int unsigned model_bytes_out;
  int unsigned shown_pages_out;
  int unsigned shown_raw_pages;
  int unsigned shown_bytes_out;
  realtime core_reset_time;

  realtime history_time [$];
  int unsigned history_pages_in [$];
  int unsigned history_framing [$];
  int unsigned history_pages_out [$];
  int unsigned history_raw_pages [$];
  int unsigned history_bytes_out [$];

  function automatic void record_counters();
    history_time.push_back($realtime);
    history_pages_in.push_back(model_pages_in);
    history_framing.push_back(model_framing);
    history_pages_out.push_back(model_pages_out);
    history_raw_pages.push_back(model_raw_pages);
    history_bytes_out.push_back(model_bytes_out);
  endfunction

  function automatic int unsigned counter_at(bit [11:0] address, realtime when);
    int unsigned value;
    value = 0;
    foreach (history_time[i]) begin
      if (history_time[i] <= when) begin
        case (address)
          ADDR_PAGES_IN: value = history_pages_in[i];
          ADDR_FRAMING_ERRORS: value = history_framing[i];
          ADDR_PAGES_OUT: value = history_pages_out[i];
          ADDR_RAW_PAGES: value = history_raw_pages[i];
          default: value = history_bytes_out[i];
        endcase
      end
    end
    return value;
  endfunction

  function automatic int unsigned counter_now(bit [11:0] address);
    case (address)
      ADDR_PAGES_IN: return model_pages_in;
      ADDR_FRAMING_ERRORS: return model_framing;
      ADDR_PAGES_OUT: return model_pages_out;
      ADDR_RAW_PAGES: return model_raw_pages;
      default: return model_bytes_out;
    endcase
  endfunction

  // Host model

  bit [127:0] host_data [$];
  bit host_last [$];
  int host_gap [$];
  int gap_percent;
  int gap_longest;
  bit host_hold;
  bit host_release_at_reset_exit;
  longint beats_taken;

  function automatic int next_gap();
    if (gap_percent == 0) begin
      return 0;
    end
    if (int'(step_random(gap_state) % 100) < gap_percent) begin
      return 1 + int'(step_random(gap_state) % 32'(gap_longest));
    end
    return 0;
  endfunction

  // Queue a host packet: beats past 255 carry filler data
  task automatic send_page(cmp_page page, int beats = PAGE_BEATS, int last_index = PAGE_BEATS - 1,
                           int first = 0);
    for (int i = first; i < beats; i++) begin
      host_data.push_back(i < PAGE_BEATS ? page.beat[i] : data_beat());
      host_last.push_back(i == last_index);
      host_gap.push_back(next_gap());
    end
  endtask

  // Input framing model

  cmp_page frame_page;
  int frame_beats;
  bit frame_dropping;
  bit [3:0] frame_possible;
  bit [15:0] frame_sequence;
  longint page_first_cycle;
  longint page_end_cycle [$];

  cmp_page expected_page [$];
  bit [15:0] expected_sequence [$];
  bit expected_may_raw [$];
  bit expected_may_coded [$];

  function automatic void close_page();
    bit may_raw;
    bit may_coded;
    frame_page.encode();
    may_raw = 1'b0;
    may_coded = 1'b0;
    for (int value = 0; value < 4; value++) begin
      if (frame_possible[value] && !value[0]) begin
        if (value[1] || !frame_page.fits()) begin
          may_raw = 1'b1;
        end else begin
          may_coded = 1'b1;
        end
      end
    end
    if (!may_raw && !may_coded) begin
      may_raw = !frame_page.fits();
      may_coded = frame_page.fits();
    end
    expected_page.push_back(frame_page);
    expected_sequence.push_back(frame_sequence);
    expected_may_raw.push_back(may_raw);
    expected_may_coded.push_back(may_coded);
    frame_sequence++;
    model_pages_in++;
    if (frame_page.framing) begin
      model_framing++;
    end
    record_counters();
    page_end_cycle.push_back(cycle);
    frame_beats = 0;
  endfunction

  function automatic void frame_beat(bit [127:0] data, bit last);
    if (frame_dropping) begin
      if (last) begin
        frame_dropping = 1'b0;
      end
      return;
    end
    if (frame_beats == 0) begin
      page_first_cycle = cycle;
      frame_page = new();
      frame_possible = ctrl_possible;
      model_pages_started++;
      if ((frame_possible & 4'b0101) == 4'b0000) begin
        fail($sformatf("page %0d started although the core holds PAUSE", frame_sequence));
      end
    end
    frame_page.beat[frame_beats] = data;
    frame_beats++;
    if (last || frame_beats == PAGE_BEATS) begin
      frame_page.framing = !(last && frame_beats == PAGE_BEATS);
      frame_dropping = !last;
      close_page();
    end
  endfunction

  // Receiver model

  int rx_beat;
  bit rx_expect_abort;
  bit rx_bad;
  cmp_page rx_page;
  bit [15:0] rx_sequence;
  cmp_decoder rx_decoder;
  int aborts_seen;
  int packets_done;
  bit header_shown;
  longint header_cycle;

  function automatic void check_abort_beat(logic [127:0] data, logic last);
    beat_t expected;
    beat_t mask;
    expected = header_beat(0, 1'b0, 1'b0, 1'b1, 16'h0, 32'h0);
    // RAW and FRAMING are left open for an abort beat
    mask = ~(beat_t'(3) << 16);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("abort beat %032x", data));
    end
    if (last !== 1'b1) begin
      fail("abort beat without tlast");
    end
  endfunction

  function automatic void start_packet(logic [127:0] data, logic last);
    bit may_raw;
    bit may_coded;
    bit raw;
    beat_t expected;
    if (expected_page.size() == 0) begin
      fail($sformatf("packet with no page to match, header %032x", data));
      rx_page = null;
      rx_bad = 1'b1;
      return;
    end
    rx_page = expected_page.pop_front();
    rx_sequence = expected_sequence.pop_front();
    may_raw = expected_may_raw.pop_front();
    may_coded = expected_may_coded.pop_front();
    rx_bad = 1'b0;
    raw = data[16];
    if (raw && !may_raw) begin
      fail($sformatf("page %0d sent raw, the model codes it in %0d bits", rx_sequence, rx_page.code_bits));
      raw = 1'b0;
    end else if (!raw && !may_coded) begin
      fail($sformatf("page %0d sent coded, expected raw (code %0d bits)", rx_sequence, rx_page.code_bits));
      raw = 1'b1;
    end
    rx_page.choose(raw);
    expected = rx_page.header(rx_sequence);
    if (data !== expected) begin
      fail($sformatf("page %0d header %032x, expected %032x", rx_sequence, data, expected));
      rx_bad = 1'b1;
    end
    if (last !== 1'b0) begin
      fail($sformatf("page %0d header carries tlast", rx_sequence));
    end
  endfunction

  function automatic void finish_packet();
    string kind;
    string verdict;
    model_pages_out++;
    model_bytes_out += rx_page.length;
    if (rx_page.raw) begin
      model_raw_pages++;
    end
    record_counters();
    packets_done++;
    if (!rx_page.raw) begin
      rx_decoder.length = rx_page.length;
      if (!rx_decoder.run()) begin
        fail($sformatf("page %0d payload does not decode: %s", rx_sequence, rx_decoder.message));
      end else begin
        for (int i = 0; i < PAGE_BEATS; i++) begin
          if (rx_decoder.page[i] != rx_page.beat[i]) begin
            fail($sformatf("page %0d decodes to other data at beat %0d", rx_sequence, i));
            break;
          end
        end
        pages_decoded++;
      end
    end
    if (!rx_bad) begin
      packets_checked++;
    end
    kind = rx_page.raw ? "raw" : "coded";
    verdict = rx_bad ? ", MISMATCH" : "";
    $display("%0.1f ns packet %0d: sequence %0d, %s, LENGTH %0d, framing %0d%s", $realtime, packets_done,
             rx_sequence, kind, rx_page.length, rx_page.framing, verdict);
  endfunction

  function automatic void receive_beat(logic [127:0] data, logic last, logic user);
    int index;
    if ($isunknown({data, last, user})) begin
      fail("output beat has unknown bits");
    end
    if (user === 1'b1) begin
      check_abort_beat(data, last);
      if (!rx_expect_abort) begin
        fail("abort beat without a core reset");
      end
      if (rx_beat != 0) begin
        $display("%0.1f ns abort beat closes a cut packet after %0d beats", $realtime, rx_beat);
      end else begin
        $display("%0.1f ns abort beat", $realtime);
      end
      rx_beat = 0;
      rx_expect_abort = 1'b0;
      aborts_seen++;
      return;
    end
    if (rx_expect_abort) begin
      fail("the first beat after a core reset is not an abort beat");
      rx_expect_abort = 1'b0;
      rx_beat = 0;
    end
    if (rx_beat == 0) begin
      start_packet(data, last);
      header_shown = 1'b0;
      rx_beat = (last === 1'b1) ? 0 : 1;
      return;
    end
    index = rx_beat - 1;
    if (rx_page != null) begin
      if (index < rx_page.payload_beats()) begin
        if (data !== rx_page.payload(index) && !rx_bad) begin
          fail($sformatf("page %0d payload beat %0d is %032x, expected %032x", rx_sequence, index, data,
                         rx_page.payload(index)));
          rx_bad = 1'b1;
        end
        if (index < PAGE_BEATS) begin
          rx_decoder.payload[index] = data;
        end
      end else if (!rx_bad) begin
        fail($sformatf("page %0d packet runs past %0d payload beats", rx_sequence, rx_page.payload_beats()));
        rx_bad = 1'b1;
      end
    end
    if (last === 1'b1) begin
      if (rx_page != null) begin
        if (index + 1 != rx_page.payload_beats() && !rx_bad) begin
          fail($sformatf("page %0d tlast after %0d payload beats, expected %0d", rx_sequence, index + 1,
                         rx_page.payload_beats()));
          rx_bad = 1'b1;
        end
        finish_packet();
      end
      rx_beat = 0;
    end else begin
      rx_beat++;
    end
  endfunction

  // Core clock process: reset tracking, host, framing, receiver

  int rst_low_edges;
  int rst_high_edges;
  bit core_in_reset;
  bit reset_seen;
  int core_resets;
  int ready_mode;
  int ready_percent;
  bit out_hold;
  logic [127:0] out_hold_data;
  logic out_hold_last;
  logic out_hold_user;

  function automatic void enter_core_reset();
    core_in_reset = 1'b1;
    reset_seen = 1'b1;
    core_resets++;
    frame_beats = 0;
    frame_dropping = 1'b0;
    frame_sequence = 0;
    expected_page.delete();
    expected_sequence.delete();
    expected_may_raw.delete();
    expected_may_coded.delete();
    rx_expect_abort = 1'b1;
    out_hold = 1'b0;
    header_shown = 1'b0;
    model_pages_in = 0;
    model_pages_started = 0;
    model_framing = 0;
    model_pages_out = 0;
    model_raw_pages = 0;
    model_bytes_out = 0;
    shown_pages_out = 0;
    shown_raw_pages = 0;
    shown_bytes_out = 0;
    record_counters();
    core_reset_time = $realtime;
    $display("%0.1f ns core in reset", $realtime);
  endfunction

  function automatic void leave_core_reset();
    core_in_reset = 1'b0;
    $display("%0.1f ns core out of reset", $realtime);
    if (host_release_at_reset_exit) begin
      host_hold = 1'b0;
      host_release_at_reset_exit = 1'b0;
    end
  endfunction

  always @(posedge clk) begin : clock_process
    logic in_valid;
    logic in_ready;
    logic [127:0] in_data;
    logic in_last;
    logic out_valid;
    logic out_ready;
    logic [127:0] out_data;
    logic out_last;
    logic out_user;
    bit in_taken;
    bit entering;
    bit leaving;

    // Sample the values that this edge sees
    in_valid = s_axis_tvalid;
    in_ready = s_axis_tready;
    in_data = s_axis_tdata;
    in_last = s_axis_tlast;
    out_valid = m_axis_tvalid;
    out_ready = m_axis_tready;
    out_data = m_axis_tdata;
    out_last = m_axis_tlast;
    out_user = m_axis_tuser;
    cycle++;

    // Count edges of the core reset synchronizer
    entering = 1'b0;
    leaving = 1'b0;
    if (test_mode === 1'b1) begin
      // Follow rst_n at this very edge, as the bypass leaves out the synchronizer
      rst_low_edges = 0;
      rst_high_edges = 0;
      if (rst_n === 1'b0 && !core_in_reset) begin
        enter_core_reset();
      end else if (rst_n !== 1'b0 && core_in_reset) begin
        leave_core_reset();
      end
    end else if (rst_n === 1'b0) begin
      rst_high_edges = 0;
      rst_low_edges++;
      entering = (rst_low_edges == 2);
    end else begin
      rst_low_edges = 0;
      if (core_in_reset) begin
        rst_high_edges++;
        leaving = (rst_high_edges == 2);
      end
    end

    in_taken = reset_seen && in_valid === 1'b1 && in_ready === 1'b1;
    if (reset_seen && core_in_reset) begin
      if (in_ready !== 1'b0) begin
        fail("s_axis_tready is not low in core reset");
      end
      if (out_valid !== 1'b0) begin
        fail("m_axis_tvalid is not low in core reset");
      end
    end else if (reset_seen) begin
      if ($isunknown({in_ready, out_valid})) begin
        fail("stream handshake signal unknown after reset");
      end

      // Input side
      if (in_taken) begin
        beats_taken++;
        frame_beat(in_data, in_last);
      end

      // Output side
      if (out_hold) begin
        if (out_valid !== 1'b1 || out_data !== out_hold_data || out_last !== out_hold_last ||
            out_user !== out_hold_user) begin
          fail("output beat changed or withdrawn before it was taken");
        end
      end
      if (out_valid === 1'b1 && rx_beat == 0 && out_user === 1'b0 && !header_shown && !rx_expect_abort) begin
        header_shown = 1'b1;
        header_cycle = cycle;
        shown_pages_out++;
        shown_bytes_out += out_data[12:0];
        shown_raw_pages += out_data[16];
      end
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        receive_beat(out_data, out_last, out_user);
      end
      out_hold = (out_valid === 1'b1 && out_ready !== 1'b1);
      out_hold_data = out_data;
      out_hold_last = out_last;
      out_hold_user = out_user;
    end

    if (entering) begin
      enter_core_reset();
    end
    if (leaving) begin
      leave_core_reset();
    end

    // Host: hold a beat until it is taken
    if (in_taken) begin
      void'(host_data.pop_front());
      void'(host_last.pop_front());
      void'(host_gap.pop_front());
    end
    if (in_valid !== 1'b1 || in_taken) begin
      if (host_data.size() > 0 && !host_hold && host_gap[0] == 0) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= host_data[0];
        s_axis_tlast <= host_last[0];
      end else begin
        if (host_data.size() > 0 && !host_hold) begin
          host_gap[0]--;
        end
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= {step_random(gap_state), step_random(gap_state), 64'h0};
        s_axis_tlast <= step_random(gap_state) % 2;
      end
    end

    // Receiver readiness
    case (ready_mode)
      READY_ALWAYS: m_axis_tready <= 1'b1;
      READY_RANDOM: m_axis_tready <= int'(step_random(ready_state) % 100) < ready_percent;
      default: m_axis_tready <= 1'b0;
    endcase
  end

  // AHB-Lite master and bus monitor

  typedef struct {
    bit        select;
    bit [1:0]  trans;
    bit        write;
    bit [11:0] address;
    bit [2:0]  size;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit        error;
  } bus_op_t;

  bus_op_t bus_ops [$];
  bit bus_checked;
  bit bus_reset_before;
  bit bus_error_first;

  function automatic bit access_fails(bit [11:0] address, bit [2:0] size);
    return size != 3'd2 || address[1:0] != 2'b00 || address > ADDR_BYTES_OUT;
  endfunction

  function automatic bus_op_t make_op(bit write, bit [11:0] address, bit [31:0] wdata = 32'h0,
                                      bit [2:0] size = 3'd2, bit select = 1'b1, bit [1:0] trans = 2'b10);
    bus_op_t op;
    op.select = select;
    op.trans = trans;
    op.write = write;
    op.address = address;
    op.size = size;
    op.wdata = wdata;
    op.rdata = '0;
    op.error = 1'b0;
    return op;
  endfunction

  // Bus signals change shortly after the rising edge, away from the slave's sampling edge
  localparam real DRIVE_DELAY = 0.1;

  function automatic void drive_address(bus_op_t op);
    hsel = op.select;
    htrans = op.trans;
    hwrite = op.write;
    haddr = op.address;
    hsize = op.size;
  endfunction

  function automatic void drive_idle();
    bit [31:0] noise;
    noise = step_random(bus_state);
    hsel = noise[0];
    htrans = 2'b00;
    hwrite = noise[1];
    haddr = noise[13:2];
    hsize = 3'd2;
  endfunction

  // A completed write to CTRL changes what the core may hold
  function automatic void note_bus_op(bus_op_t op);
    if (op.write && !op.error && op.address == ADDR_CTRL) begin
      note_ctrl_write(op.wdata[1:0]);
    end
  endfunction

  // Run bus_ops back to back; aligned means the caller sits on a rising hclk edge
  task automatic bus_run(bit aligned = 1'b0);
    int next_op;
    int address_op;
    int data_op;
    if (!aligned) begin
      @(posedge hclk);
    end
    #(DRIVE_DELAY);
    drive_address(bus_ops[0]);
    address_op = 0;
    data_op = -1;
    next_op = 1;
    forever begin
      @(posedge hclk);
      if (hreadyout === 1'b1) begin
        bit [31:0] read_data;
        bit response;
        read_data = hrdata;
        response = (hresp === 1'b1);
        if (data_op >= 0 && !bus_ops[data_op].write && !response && $isunknown(hrdata)) begin
          fail($sformatf("read of 0x%03x returns unknown bits", bus_ops[data_op].address));
        end
        #(DRIVE_DELAY);
        if (data_op >= 0) begin
          bus_ops[data_op].rdata = read_data;
          bus_ops[data_op].error = response;
          note_bus_op(bus_ops[data_op]);
        end
        data_op = -1;
        if (address_op >= 0 && bus_ops[address_op].select && bus_ops[address_op].trans[1]) begin
          data_op = address_op;
        end
        address_op = -1;
        if (data_op >= 0 && bus_ops[data_op].write) begin
          hwdata = bus_ops[data_op].wdata;
        end else begin
          hwdata = step_random(bus_state);
        end
        if (next_op < bus_ops.size()) begin
          drive_address(bus_ops[next_op]);
          address_op = next_op;
          next_op++;
        end else begin
          drive_idle();
        end
        if (data_op < 0 && address_op < 0) begin
          break;
        end
      end else if (hreadyout !== 1'b0) begin
        fail("hreadyout unknown during a transfer");
        break;
      end
    end
  endtask

  task automatic bus_single(bus_op_t op, output bus_op_t result, input bit aligned = 1'b0);
    bus_ops.delete();
    bus_ops.push_back(op);
    bus_run(aligned);
    result = bus_ops[0];
    if (op.select && op.trans[1] && result.error != access_fails(op.address, op.size)) begin
      fail($sformatf("%s of 0x%03x size %0d: %s response", op.write ? "write" : "read", op.address, op.size,
                     result.error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic bus_write(bit [11:0] address, bit [31:0] data, bit [2:0] size = 3'd2);
    bus_op_t result;
    bus_single(make_op(1'b1, address, data, size), result);
  endtask

  task automatic bus_read(bit [11:0] address, output bit [31:0] data, input bit [2:0] size = 3'd2);
    bus_op_t result;
    bus_single(make_op(1'b0, address, 32'h0, size), result);
    data = result.rdata;
  endtask

  task automatic bus_expect(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    bus_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x", what, address, value, expected));
    end
  endtask

  always @(posedge hclk) begin : bus_monitor
    logic ready;
    logic response;
    ready = hreadyout;
    response = hresp;
    if (bus_checked) begin
      if (bus_reset_before) begin
        if (ready !== 1'b1 || response !== 1'b0) begin
          fail("slave in fabric reset does not drive hreadyout high and hresp low");
        end
      end else begin
        if ($isunknown({ready, response, irq})) begin
          fail("hreadyout, hresp or irq unknown after fabric reset");
        end
        if (ready === 1'b0) begin
          if (response !== 1'b1) begin
            fail("wait state without an ERROR response");
          end
          if (bus_error_first) begin
            fail("ERROR response holds hreadyout low for two cycles");
          end
        end else if (response === 1'b1 && !bus_error_first) begin
          fail("ERROR response without its first cycle");
        end else if (response !== 1'b1 && bus_error_first) begin
          fail("ERROR response without its second cycle");
        end
      end
    end
    bus_error_first = (ready === 1'b0 && response === 1'b1 && !bus_reset_before);
    if (hresetn === 1'b0) begin
      bus_checked = 1'b1;
    end
    bus_reset_before = (hresetn === 1'b0);
  end

  // Sequences

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(posedge hclk);
  endtask

  function automatic bit traffic_done();
    return host_data.size() == 0 && s_axis_tvalid !== 1'b1 && frame_beats == 0 && !frame_dropping &&
           expected_page.size() == 0 && rx_beat == 0 && !rx_expect_abort;
  endfunction

  task automatic wait_traffic_done(int limit_cycles, string what);
    int count;
    count = 0;
    while (!traffic_done()) begin
      @(posedge clk);
      count++;
      if (count > limit_cycles) begin
        fail($sformatf("%s: traffic not finished after %0d cycles (host %0d beats, %0d pages expected)", what,
                       limit_cycles, host_data.size(), expected_page.size()));
        break;
      end
    end
  endtask

  task automatic wait_host_empty(int limit_cycles, string what);
    int count;
    count = 0;
    while (host_data.size() != 0 || s_axis_tvalid === 1'b1) begin
      @(posedge clk);
      count++;
      if (count > limit_cycles) begin
        fail($sformatf("%s: host still holds %0d beats after %0d cycles", what, host_data.size(), limit_cycles));
        break;
      end
    end
  endtask

  task automatic wait_packets(int count_target, int limit_cycles, string what);
    int count;
    count = 0;
    while (packets_done < count_target) begin
      @(posedge clk);
      count++;
      if (count > limit_cycles) begin
        fail($sformatf("%s: %0d packets after %0d cycles, expected %0d", what, packets_done, limit_cycles,
                       count_target));
        break;
      end
    end
  endtask

  task automatic wait_frame_beats(int beats, string what);
    int count;
    count = 0;
    while (frame_beats < beats) begin
      @(posedge clk);
      count++;
      if (count > 5000) begin
        fail($sformatf("%s: the page never reached beat %0d", what, beats));
        break;
      end
    end
  endtask

  task automatic wait_host_below(int beats, string what);
    int count;
    count = 0;
    while (host_data.size() > beats) begin
      @(posedge clk);
      count++;
      if (count > 20000) begin
        fail($sformatf("%s: input stalled with %0d beats waiting", what, host_data.size()));
        break;
      end
    end
  endtask

  // Drop rst_n between clock edges and wait until the core is out of reset
  task automatic core_reset(int low_cycles, bit wait_out = 1'b1);
    int resets;
    resets = core_resets;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
    if (wait_out) begin
      while (core_resets == resets || core_in_reset) begin
        @(posedge clk);
      end
    end
  endtask

  task automatic fabric_reset_start();
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b0;
    ctrl_value = 2'b00;
    ctrl_possible |= 4'b0001;
    ctrl_written = 1'b0;
    fabric_resets++;
  endtask

  // Returns inside the first hclk cycle after hresetn rises
  task automatic fabric_reset_end();
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    fabric_rise_time = $realtime;
  endtask

  task automatic wait_abort(string what);
    int count;
    count = 0;
    while (rx_expect_abort) begin
      @(posedge clk);
      count++;
      if (count > 2000) begin
        fail($sformatf("%s: no abort beat after the core reset", what));
        break;
      end
    end
  endtask

  // Power-up: both resets low, then release them in the given order
  task automatic start_up(bit core_first = 1'b0);
    bus_op_t result;
    wait_hclk(32);
    if (core_first) begin
      @(negedge clk);
      rst_n = 1'b1;
      while (!reset_seen || core_in_reset) begin
        @(posedge clk);
      end
      wait_clk(40);
      fabric_reset_end();
      bus_single(make_op(1'b0, ADDR_ID), result, 1'b1);
      if (result.rdata !== ID_VALUE) begin
        fail($sformatf("ID reads 0x%08x in the first cycle after power-up", result.rdata));
      end
    end else begin
      fabric_reset_end();
      @(negedge clk);
      rst_n = 1'b1;
      while (!reset_seen || core_in_reset) begin
        @(posedge clk);
      end
    end
    ready_mode = READY_ALWAYS;
    wait_abort("power-up");
    wait_hclk(4);
  endtask

  // Poll CTRL_PENDING; once clear, the core holds the last value written
  task automatic wait_ctrl_applied(string what);
    bit [31:0] status;
    int writes;
    int resets;
    int tries;
    tries = 0;
    do begin
      writes = ctrl_writes;
      resets = fabric_resets;
      bus_read(ADDR_STATUS, status);
      tries++;
    end while (status[1] && tries < 200);
    if (status[1]) begin
      fail($sformatf("%s: CTRL_PENDING still set after %0d reads", what, tries));
    end else if (writes == ctrl_writes && resets == fabric_resets && ctrl_written) begin
      ctrl_possible = 4'b0001 << ctrl_value;
    end
  endtask

  task automatic write_ctrl(bit [1:0] value, bit wait_applied = 1'b1);
    bus_write(ADDR_CTRL, {30'h0, value});
    if (wait_applied) begin
      wait_ctrl_applied($sformatf("CTRL 0x%0x", value));
    end
  endtask

  // Counters and STATUS once the core has been quiet for a while
  task automatic check_counters(string what);
    wait_hclk(40);
    bus_expect(ADDR_PAGES_IN, model_pages_in, {what, ", PAGES_IN"});
    bus_expect(ADDR_PAGES_OUT, model_pages_out, {what, ", PAGES_OUT"});
    bus_expect(ADDR_RAW_PAGES, model_raw_pages, {what, ", RAW_PAGES"});
    bus_expect(ADDR_FRAMING_ERRORS, model_framing, {what, ", FRAMING_ERRORS"});
    bus_expect(ADDR_BYTES_OUT, model_bytes_out, {what, ", BYTES_OUT"});
    bus_expect(ADDR_STATUS, 32'h0, {what, ", STATUS"});
    $display("%0.1f ns %s: counters %0d in, %0d out, %0d raw, %0d framing, %0d bytes", $realtime, what,
             model_pages_in, model_pages_out, model_raw_pages, model_framing, model_bytes_out);
  endtask

  // Counter reads during traffic: a snapshot lies between the model's late and early counts
  task automatic check_counters_live(string what);
    bit [11:0] addresses [5];
    real snapshot_ns;
    real window_ns;
    addresses = '{ADDR_PAGES_IN, ADDR_PAGES_OUT, ADDR_RAW_PAGES, ADDR_FRAMING_ERRORS, ADDR_BYTES_OUT};
    snapshot_ns = 8.0 * clk_period + 8.0 * HCLK_PERIOD;
    foreach (addresses[i]) begin
      bit [31:0] value;
      int unsigned low;
      int unsigned high;
      bit input_side;
      bus_read(addresses[i], value);
      input_side = addresses[i] == ADDR_PAGES_IN || addresses[i] == ADDR_FRAMING_ERRORS;
      window_ns = 2.0 * snapshot_ns + 4.0 * HCLK_PERIOD + (input_side ? 300.0 * clk_period : 0.0);
      if ($realtime < core_reset_time + window_ns + 300.0 * clk_period) begin
        continue;
      end
      low = counter_at(addresses[i], $realtime - window_ns);
      case (addresses[i])
        ADDR_PAGES_IN: high = model_pages_started;
        ADDR_PAGES_OUT: high = shown_pages_out;
        ADDR_RAW_PAGES: high = shown_raw_pages;
        ADDR_FRAMING_ERRORS: high = model_framing;
        default: high = shown_bytes_out;
      endcase
      if (value == 0 && $realtime < fabric_rise_time + snapshot_ns + 2.0 * HCLK_PERIOD) begin
        continue;
      end
      if (value < low || value > high) begin
        fail($sformatf("%s: register 0x%03x reads %0d during traffic, expected %0d to %0d", what, addresses[i],
                       value, low, high));
      end
    end
  endtask

  task automatic check_irq(string what);
    bit [31:0] status;
    bit [31:0] enable;
    bus_read(ADDR_IRQ_STATUS, status);
    bus_read(ADDR_IRQ_ENABLE, enable);
    wait_hclk(2);
    if (irq !== |(status & enable)) begin
      fail($sformatf("%s: irq is %b with IRQ_STATUS 0x%0x and IRQ_ENABLE 0x%0x", what, irq, status, enable));
    end
  endtask

  // Page data

  string text_words [16] = '{"page ", "flash ", "buffer ", "the ", "of ", "block ", "erase ", "write ",
                            "sector ", "map ", "host ", "queue ", "and ", "data ", "0x1F ", "\n"};

  function automatic void fill_tuples(cmp_page page, int kind, int first, int last);
    bit [31:0] words [24];
    bit [31:0] base;
    bit [31:0] step;
    int position;
    string text;
    foreach (words[i]) begin
      words[i] = data_random();
    end
    base = data_random();
    step = data_range(1, 300);
    case (kind)
      KIND_ZERO: begin
        for (int i = first; i <= last; i++) begin
          page.set_tuple(i, 32'h0);
        end
      end
      KIND_RANDOM: begin
        for (int i = first; i <= last; i++) begin
          page.set_tuple(i, data_random());
        end
      end
      KIND_SMALL: begin
        for (int i = first; i <= last; i++) begin
          bit [31:0] value;
          value = data_random() & 32'h3F3F3F3F;
          if (data_range(0, 3) == 0) begin
            value = {4{value[7:0]}};
          end else if (data_range(0, 1) == 0) begin
            value[23:0] = {3{value[31:24]}};
          end
          page.set_tuple(i, value);
        end
      end
      KIND_TEXT: begin
        text = "";
        while (text.len() < 4 * (last - first + 1)) begin
          text = {text, text_words[data_range(0, 15)]};
        end
        position = 0;
        for (int i = first; i <= last; i++) begin
          page.set_tuple(i, {text[position+3], text[position+2], text[position+1], text[position]});
          position += 4;
        end
      end
      KIND_WORDS, KIND_REPEAT_END: begin
        for (int i = first; i <= last; i++) begin
          bit [31:0] value;
          value = words[data_range(0, 23)];
          case (data_range(0, 7))
            0: value[8*data_range(0, 3) +: 8] = 8'(data_random());
            1: begin
              value[8*data_range(0, 3) +: 8] = 8'(data_random());
              value[8*data_range(0, 3) +: 8] = 8'(data_random());
            end
            2: value = data_random();
            default: ;
          endcase
          page.set_tuple(i, value);
        end
        if (kind == KIND_REPEAT_END) begin
          for (int i = last - 23; i <= last; i++) begin
            page.set_tuple(i, words[0]);
          end
        end
      end
      KIND_COUNTER: begin
        for (int i = first; i <= last; i++) begin
          page.set_tuple(i, base + step * (i - first));
        end
      end
      KIND_SPARSE: begin
        for (int i = first; i <= last; i++) begin
          bit [31:0] value;
          value = 32'h0;
          for (int k = 0; k < 4; k++) begin
            if (data_range(0, 9) == 0) begin
              value[8*k +: 8] = 8'(data_random());
            end
          end
          page.set_tuple(i, value);
        end
      end
      default: ;
    endcase
  endfunction

  // A mixed page takes a different kind for each eighth
  function automatic cmp_page make_page(int kind);
    cmp_page page;
    page = new();
    if (kind == KIND_MIXED) begin
      for (int segment = 0; segment < PAGE_TUPLES; segment += 128) begin
        int segment_kind;
        segment_kind = data_range(0, KIND_MIXED);
        if (segment_kind == KIND_MIXED) begin
          segment_kind = KIND_REPEAT_END;
        end
        fill_tuples(page, segment_kind, segment, segment + 127);
      end
    end else begin
      fill_tuples(page, kind, 0, PAGE_TUPLES - 1);
    end
    return page;
  endfunction

  // A tuple whose code word has the given length against the dictionary
  function automatic bit [31:0] tuple_with_length(cmp_dictionary dictionary, int length);
    bit [31:0] value;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      int first_byte;
      int second_byte;
      value = dictionary.entry[data_range(0, DICT_DEPTH - 1)];
      first_byte = (length == 18) ? 3 : data_range(0, (length == 19) ? 2 : 3);
      second_byte = (first_byte + data_range(1, 3)) % 4;
      case (length)
        8: ;
        18, 19: value[8*first_byte +: 8] = value[8*first_byte +: 8] ^ 8'(data_range(1, 255));
        28: begin
          value[8*first_byte +: 8] = value[8*first_byte +: 8] ^ 8'(data_range(1, 255));
          value[8*second_byte +: 8] = value[8*second_byte +: 8] ^ 8'(data_range(1, 255));
        end
        default: value = data_random();
      endcase
      if (dictionary.code_length(value) == length) begin
        return value;
      end
    end
    fail($sformatf("no tuple with a %0d-bit code found", length));
    return value;
  endfunction

  // Page whose code takes exactly the given number of bits
  function automatic cmp_page page_with_code_bits(int target);
    int lengths [PAGE_TUPLES];
    int saving;
    int fulls;
    int count18;
    int count19;
    int count28;
    bit found;
    cmp_dictionary dictionary;
    cmp_page page;
    saving = CODE_BITS_LONGEST - target;
    found = 1'b0;
    for (int full = saving / 25; full >= 0 && !found; full--) begin
      for (int a = 0; a < 4 && !found; a++) begin
        for (int b = 0; b < 5 && !found; b++) begin
          int rest;
          rest = saving - 25 * full - 15 * a - 14 * b;
          if (rest >= 0 && rest % 5 == 0 && full + a + b + rest / 5 <= PAGE_TUPLES) begin
            fulls = full;
            count18 = a;
            count19 = b;
            count28 = rest / 5;
            found = 1'b1;
          end
        end
      end
    end
    foreach (lengths[i]) begin
      if (i < fulls) lengths[i] = 8;
      else if (i < fulls + count18) lengths[i] = 18;
      else if (i < fulls + count18 + count19) lengths[i] = 19;
      else if (i < fulls + count18 + count19 + count28) lengths[i] = 28;
      else lengths[i] = 33;
    end
    for (int i = PAGE_TUPLES - 1; i > 0; i--) begin
      int j;
      int swap;
      j = data_range(0, i);
      swap = lengths[i];
      lengths[i] = lengths[j];
      lengths[j] = swap;
    end
    dictionary = new();
    page = new();
    for (int i = 0; i < PAGE_TUPLES; i++) begin
      bit [31:0] value;
      value = tuple_with_length(dictionary, lengths[i]);
      page.set_tuple(i, value);
      dictionary.update(value);
    end
    page.encode();
    if (!found || page.code_bits != target) begin
      fail($sformatf("page built for %0d code bits takes %0d", target, page.code_bits));
    end
    return page;
  endfunction

  // Tests

  task automatic test_workload();
    int kinds [24] = '{KIND_TEXT, KIND_WORDS, KIND_COUNTER, KIND_SMALL, KIND_MIXED, KIND_SPARSE, KIND_TEXT,
                       KIND_WORDS, KIND_RANDOM, KIND_MIXED, KIND_COUNTER, KIND_ZERO, KIND_TEXT, KIND_RANDOM,
                       KIND_WORDS, KIND_SMALL, KIND_MIXED, KIND_SPARSE, KIND_TEXT, KIND_WORDS, KIND_COUNTER,
                       KIND_MIXED, KIND_TEXT, KIND_WORDS};
    longint first_cycle;
    longint window_cycles;
    real throughput;
    start_up();
    ready_mode = READY_ALWAYS;
    gap_percent = 0;
    $display("%0.1f ns workload: 24 pages, input always valid, output always ready", $realtime);
    page_end_cycle.delete();
    first_cycle = cycle;
    foreach (kinds[i]) begin
      send_page(make_page(kinds[i]));
    end
    wait_traffic_done(40000, "workload");
    if (page_end_cycle.size() >= 24) begin
      // The input is held by the lanes from page 4 on, so the window starts after page 5
      window_cycles = page_end_cycle[21] - page_end_cycle[5];
      throughput = 16.0 * PAGE_BYTES / real'(window_cycles);
      $display("%0.1f ns workload: 16 pages in %0d cycles of the steady state", $realtime, window_cycles);
      $display("FIGURE throughput_bytes_per_cycle %0.3f", throughput);
      $display("FIGURE cycles %0d", cycle - first_cycle);
      if (throughput < 7.9) begin
        fail($sformatf("throughput %0.3f bytes per cycle, below 7.9", throughput));
      end
    end else begin
      fail("workload: fewer than 24 pages framed");
    end
    check_counters("workload");
  endtask

  task automatic test_random();
    int pages;
    bit traffic_running;
    start_up();
    pages = 12;
    traffic_running = 1'b1;
    $display("%0.1f ns random: %0d pages, seed %0d", $realtime, pages, seed);
    fork
      begin
        for (int n = 0; n < pages; n++) begin
          cmp_page page;
          int shape;
          page = make_page(data_range(0, KIND_COUNT - 1));
          gap_percent = (data_range(0, 2) == 0) ? 0 : data_range(1, 40);
          gap_longest = data_range(1, 6);
          ready_mode = READY_RANDOM;
          ready_percent = data_range(20, 100);
          shape = data_range(0, 19);
          if (shape < 3) begin
            int beats;
            beats = data_range(1, 255);
            send_page(page, beats, beats - 1);
          end else if (shape < 4) begin
            int beats;
            beats = data_range(257, 270);
            send_page(page, beats, beats - 1);
          end else begin
            send_page(page);
          end
          wait_clk(data_range(0, 2) == 0 ? data_range(1, 400) : 0);
          wait_host_below(300, "random input");
        end
        wait_host_empty(60000, "random input");
        ready_mode = READY_ALWAYS;
        wait_traffic_done(20000, "random");
        traffic_running = 1'b0;
      end
      begin
        while (traffic_running) begin
          int action;
          wait_hclk(data_range(20, 300));
          action = data_range(0, 9);
          if (action < 4) begin
            bit [1:0] value;
            bit wait_applied;
            value = {data_range(0, 1) == 0, 1'b0};
            wait_applied = data_range(0, 1) == 0;
            $display("%0.1f ns random: CTRL 0x%0x%s", $realtime, value, wait_applied ? ", waiting for it" : "");
            write_ctrl(value, wait_applied);
          end else if (action < 5) begin
            $display("%0.1f ns random: PAUSE for a while", $realtime);
            write_ctrl(CTRL_PAUSE, 1'b1);
            wait_hclk(data_range(10, 200));
            write_ctrl(2'b00, 1'b1);
          end else if (action < 8) begin
            $display("%0.1f ns random: counters read during traffic", $realtime);
            check_counters_live("random");
          end else begin
            bit [31:0] status;
            bus_read(ADDR_STATUS, status);
            if (status[31:3] != 0) begin
              fail($sformatf("STATUS reads 0x%08x", status));
            end
          end
        end
      end
    join
    write_ctrl(2'b00);
    check_counters("random");
  endtask

  task automatic test_boundary();
    int targets [7] = '{32768, 32769, 32761, 32760, 8202, CODE_BITS_LONGEST, 8192};
    start_up();
    ready_mode = READY_ALWAYS;
    foreach (targets[i]) begin
      cmp_page page;
      if (targets[i] == 8192) begin
        page = make_page(KIND_ZERO);
      end else begin
        page = page_with_code_bits(targets[i]);
      end
      $display("%0.1f ns boundary: page with a %0d-bit code", $realtime, targets[i]);
      send_page(page);
    end
    wait_traffic_done(20000, "boundary");
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    $display("%0.1f ns boundary: the two limit pages again under backpressure", $realtime);
    send_page(page_with_code_bits(32768));
    send_page(page_with_code_bits(32769));
    wait_traffic_done(20000, "boundary under backpressure");
    ready_mode = READY_ALWAYS;
    check_counters("boundary");
  endtask

  task automatic test_gaps();
    cmp_page page;
    start_up();
    ready_mode = READY_ALWAYS;

    // First page straight after reset
    $display("%0.1f ns gaps: first page after reset", $realtime);
    send_page(make_page(KIND_WORDS));
    wait_traffic_done(5000, "first page");

    // Idle gaps long enough for both lanes to stop
    $display("%0.1f ns gaps: pages with idle gaps between them", $realtime);
    for (int n = 0; n < 3; n++) begin
      send_page(make_page(KIND_REPEAT_END));
      wait_clk(2600);
    end
    wait_traffic_done(5000, "idle gaps");

    // A repeated tuple at the end of a page, the same lane's next page right behind it
    $display("%0.1f ns gaps: pages ending in a repeated tuple, back to back", $realtime);
    for (int n = 0; n < 4; n++) begin
      page = make_page(KIND_REPEAT_END);
      if (n > 0) begin
        for (int i = 0; i < 8; i++) begin
          page.set_tuple(i, page.tuple(PAGE_TUPLES - 1));
        end
      end
      send_page(page);
    end
    wait_traffic_done(10000, "repeated tuples");

    // Valid gaps inside pages
    $display("%0.1f ns gaps: random valid gaps inside pages", $realtime);
    gap_percent = 30;
    gap_longest = 5;
    for (int n = 0; n < 3; n++) begin
      send_page(make_page(KIND_MIXED));
    end
    wait_traffic_done(10000, "valid gaps");
    gap_percent = 0;
    check_counters("gaps");
  endtask

  task automatic test_framing();
    cmp_page page;
    bit [31:0] status;
    start_up();
    ready_mode = READY_ALWAYS;
    bus_write(ADDR_IRQ_ENABLE, 32'h2);

    $display("%0.1f ns framing: early tlast at beats 199 and 0", $realtime);
    send_page(make_page(KIND_TEXT));
    send_page(make_page(KIND_WORDS), 200, 199);
    send_page(make_page(KIND_COUNTER), 1, 0);
    send_page(make_page(KIND_TEXT));
    wait_traffic_done(10000, "early tlast");

    $display("%0.1f ns framing: late tlast at beat 269", $realtime);
    send_page(make_page(KIND_SMALL), 270, 269);
    send_page(make_page(KIND_WORDS));
    wait_traffic_done(10000, "late tlast");

    $display("%0.1f ns framing: missing tlast, the next host packet is dropped", $realtime);
    send_page(make_page(KIND_MIXED), 256, -1);
    wait_host_empty(2000, "missing tlast");
    wait_clk(1400);
    wait_hclk(40);
    bus_read(ADDR_STATUS, status);
    if (status !== 32'h4) begin
      fail($sformatf("STATUS reads 0x%08x while beats are being dropped, expected BUSY", status));
    end
    send_page(make_page(KIND_TEXT));
    send_page(make_page(KIND_COUNTER));
    wait_traffic_done(10000, "missing tlast");
    check_irq("framing errors");

    $display("%0.1f ns framing: core reset in the middle of a page", $realtime);
    send_page(make_page(KIND_WORDS));
    send_page(make_page(KIND_TEXT));
    wait_frame_beats(100, "reset mid-page");
    core_reset(4);
    send_page(make_page(KIND_SPARSE));
    send_page(make_page(KIND_MIXED));
    wait_traffic_done(10000, "reset mid-page");
    check_counters("framing");
  endtask

  task automatic test_backpressure();
    bit [31:0] status;
    longint taken;
    start_up();
    ready_mode = READY_ALWAYS;

    $display("%0.1f ns backpressure: back-to-back incompressible pages", $realtime);
    for (int n = 0; n < 6; n++) begin
      send_page(make_page(KIND_RANDOM));
    end
    wait_traffic_done(10000, "incompressible");

    $display("%0.1f ns backpressure: output held low while the lanes fill", $realtime);
    ready_mode = READY_LOW;
    for (int n = 0; n < 11; n++) begin
      send_page(make_page(n % 3 == 1 ? KIND_RANDOM : KIND_WORDS));
    end
    wait_clk(4500);
    taken = beats_taken;
    wait_clk(300);
    if (beats_taken != taken) begin
      fail("input still taking beats with every buffer full");
    end
    if (host_data.size() == 0) begin
      fail("input never stopped while the output was held");
    end
    bus_read(ADDR_STATUS, status);
    if (status !== 32'h4) begin
      fail($sformatf("STATUS reads 0x%08x with pages held in the core, expected BUSY", status));
    end
    bus_expect(ADDR_PAGES_IN, model_pages_in, "held output, PAGES_IN");
    bus_expect(ADDR_PAGES_OUT, model_pages_out, "held output, PAGES_OUT");
    $display("%0.1f ns backpressure: %0d pages framed, releasing the output", $realtime, model_pages_in);
    ready_mode = READY_ALWAYS;
    wait_traffic_done(20000, "held output");

    $display("%0.1f ns backpressure: ready toggling", $realtime);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    for (int n = 0; n < 4; n++) begin
      send_page(make_page(n % 2 == 0 ? KIND_RANDOM : KIND_MIXED));
    end
    wait_traffic_done(20000, "ready toggling");
    ready_mode = READY_ALWAYS;
    check_counters("backpressure");
  endtask

  task automatic test_core_reset();
    bit [31:0] status;
    longint taken;
    start_up();
    ready_mode = READY_ALWAYS;
    bus_write(ADDR_IRQ_ENABLE, 32'h4);

    // Stall a packet half way, then reset the core under it
    $display("%0.1f ns core_reset: reset while a packet is stalled", $realtime);
    for (int n = 0; n < 4; n++) begin
      send_page(make_page(n == 1 ? KIND_RANDOM : KIND_TEXT));
    end
    wait_packets(1, 5000, "first packet");
    for (int count = 0; rx_beat <= 20; count++) begin
      @(posedge clk);
      if (count > 5000) begin
        fail("second packet never started");
        break;
      end
    end
    ready_mode = READY_LOW;
    wait_clk(30);
    fork
      core_reset(40);
      begin
        wait_clk(12);
        bus_read(ADDR_STATUS, status);
        if (status[0] !== 1'b1) begin
          fail($sformatf("STATUS reads 0x%08x during a core reset", status));
        end
      end
    join
    wait_clk(20);
    ready_mode = READY_ALWAYS;
    wait_traffic_done(10000, "stalled packet");
    bus_read(ADDR_IRQ_STATUS, status);
    if ((status & 32'h5) != 32'h5) begin
      fail($sformatf("IRQ_STATUS reads 0x%0x after pages and a core reset", status));
    end
    check_irq("core reset cause");
    bus_write(ADDR_IRQ_STATUS, 32'h7);
    check_counters("after a stalled packet reset");

    // A reset alone in mid-traffic
    $display("%0.1f ns core_reset: reset in mid-traffic", $realtime);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    for (int n = 0; n < 4; n++) begin
      send_page(make_page(KIND_MIXED));
    end
    wait_clk(900);
    core_reset(3);
    wait_traffic_done(20000, "mid-traffic");
    ready_mode = READY_ALWAYS;

    // Input offered in the first cycle after reset, FORCE_RAW already set
    $display("%0.1f ns core_reset: input offered in the first cycle after reset, FORCE_RAW set", $realtime);
    write_ctrl(CTRL_FORCE_RAW);
    host_hold = 1'b1;
    send_page(make_page(KIND_ZERO));
    send_page(make_page(KIND_TEXT));
    host_release_at_reset_exit = 1'b1;
    core_reset(5);
    wait_traffic_done(10000, "first cycle after reset");

    // With PAUSE set, no page may start after the reset
    $display("%0.1f ns core_reset: PAUSE set across a reset", $realtime);
    write_ctrl(CTRL_PAUSE);
    host_hold = 1'b1;
    send_page(make_page(KIND_WORDS));
    host_release_at_reset_exit = 1'b1;
    core_reset(3);
    taken = beats_taken;
    wait_clk(400);
    if (beats_taken != taken) begin
      fail("input taken after a core reset with PAUSE set");
    end
    write_ctrl(2'b00);
    wait_traffic_done(10000, "PAUSE across reset");
    check_counters("core_reset");
  endtask

  task automatic test_short_reset();
    cmp_page page;
    longint latency;
    longint target;
    start_up();
    ready_mode = READY_ALWAYS;

    // Measure the header latency of a page that enters an empty core
    $display("%0.1f ns short_reset: header latency of a page after a reset", $realtime);
    page = make_page(KIND_TEXT);
    host_hold = 1'b1;
    send_page(page);
    host_release_at_reset_exit = 1'b1;
    core_reset(3);
    wait_traffic_done(10000, "latency page");
    latency = header_cycle - page_first_cycle;
    $display("%0.1f ns short_reset: header %0d cycles after the first beat", $realtime, latency);

    // Cut the same page with a two-cycle reset at each cycle before its header
    $display("%0.1f ns short_reset: two-cycle resets in the %0d cycles before the header", $realtime,
             SHORT_RESET_OFFSETS);
    host_hold = 1'b1;
    send_page(page);
    host_release_at_reset_exit = 1'b1;
    core_reset(3);
    for (int offset = 1; offset <= SHORT_RESET_OFFSETS; offset++) begin
      wait_frame_beats(1, "page before a short reset");
      target = page_first_cycle + latency - offset;
      while (cycle < target) begin
        @(posedge clk);
      end
      if (offset < SHORT_RESET_OFFSETS) begin
        host_hold = 1'b1;
        send_page(page);
        host_release_at_reset_exit = 1'b1;
      end
      core_reset(2);
      wait_abort($sformatf("reset %0d cycles before the header", offset));
    end

    // Only pages that arrive after the last reset may leave
    wait_clk(300);
    send_page(make_page(KIND_WORDS));
    send_page(make_page(KIND_TEXT));
    send_page(make_page(KIND_MIXED));
    wait_traffic_done(10000, "pages after short resets");
    check_counters("short resets");

    // Test mode: the core follows rst_n at once
    $display("%0.1f ns short_reset: resets through the test-mode bypass", $realtime);
    @(negedge clk);
    test_mode = 1'b1;
    core_reset(1);
    wait_abort("test-mode reset of a quiet core");
    for (int low = 1; low <= 3; low++) begin
      send_page(make_page(KIND_TEXT));
      send_page(make_page(KIND_WORDS));
      send_page(make_page(KIND_SMALL));
      while (model_pages_in < 1) begin
        @(posedge clk);
      end
      wait_clk(300 * low);
      $display("%0.1f ns short_reset: %0d-cycle test-mode reset while lane 0 codes", $realtime, low);
      core_reset(low);
      wait_abort("test-mode reset while coding");
      send_page(make_page(KIND_MIXED));
      send_page(make_page(KIND_TEXT));
      send_page(make_page(KIND_WORDS));
      wait_traffic_done(10000, "pages after a test-mode reset");
    end
    @(negedge clk);
    test_mode = 1'b0;
    bus_write(ADDR_IRQ_STATUS, 32'h7);
    check_counters("short_reset");
  endtask

  task automatic test_fabric_reset();
    bus_op_t result;
    bit [31:0] status;
    cmp_page page;
    start_up();
    ready_mode = READY_ALWAYS;

    // One framing error, so the first snapshot after each fabric reset has a cause to ignore
    send_page(make_page(KIND_TEXT), 100, 99);
    wait_traffic_done(5000, "short page");
    bus_write(ADDR_IRQ_STATUS, 32'h7);
    write_ctrl(CTRL_FORCE_RAW);

    $display("%0.1f ns fabric_reset: fabric resets through the counter handshake with traffic", $realtime);
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    for (int n = 0; n < 18; n++) begin
      send_page(make_page(n % 5 == 4 ? KIND_RANDOM : KIND_WORDS));
    end
    for (int phase = 0; phase < 14; phase++) begin
      bit [31:0] value;
      wait_packets(packets_done + 1, 5000, $sformatf("packet before phase %0d", phase));
      wait_hclk(phase);
      fabric_reset_start();
      wait_hclk(phase % 3);
      fabric_reset_end();
      case (phase % 3)
        0: begin
          bus_single(make_op(1'b0, ADDR_ID), result, 1'b1);
          if (result.rdata !== ID_VALUE) begin
            fail($sformatf("ID reads 0x%08x in the first cycle after fabric reset", result.rdata));
          end
        end
        1: begin
          bus_single(make_op(1'b1, ADDR_IRQ_ENABLE, 32'h5), result, 1'b1);
          bus_expect(ADDR_IRQ_ENABLE, 32'h5, "write in the first cycle after fabric reset");
          bus_write(ADDR_IRQ_ENABLE, 32'h0);
        end
        default: begin
          bus_single(make_op(1'b0, ADDR_CTRL), result, 1'b1);
          if (result.rdata !== 32'h0) begin
            fail($sformatf("CTRL reads 0x%08x in the first cycle after fabric reset", result.rdata));
          end
        end
      endcase
      bus_expect(ADDR_CTRL, 32'h0, "after fabric reset, CTRL");
      bus_expect(ADDR_IRQ_ENABLE, 32'h0, "after fabric reset, IRQ_ENABLE");
      wait_hclk(14);
      bus_read(ADDR_IRQ_STATUS, value);
      if (value[2:1] != 2'b00) begin
        fail($sformatf("IRQ_STATUS reads 0x%0x after fabric reset in phase %0d", value, phase));
      end
      check_counters_live($sformatf("fabric reset in phase %0d", phase));
      if (phase == 0) begin
        // The core takes the reset CTRL value as an ordinary update
        wait_ctrl_applied("fabric reset");
        wait_hclk(100);
        ctrl_possible = 4'b0001;
      end
    end
    ready_mode = READY_ALWAYS;
    wait_traffic_done(40000, "fabric resets with traffic");
    check_counters("after fabric resets");
    bus_expect(ADDR_IRQ_STATUS, 32'h1, "page done after fabric resets, IRQ_STATUS");

    // A fabric reset with the core quiet sets no cause
    $display("%0.1f ns fabric_reset: fabric reset with the core quiet", $realtime);
    fabric_reset_start();
    fabric_reset_end();
    bus_single(make_op(1'b0, ADDR_PAGES_OUT), result, 1'b1);
    if (result.rdata !== 32'h0 && result.rdata !== model_pages_out) begin
      fail($sformatf("PAGES_OUT reads %0d in the first cycle after fabric reset", result.rdata));
    end
    wait_hclk(12);
    check_counters("quiet fabric reset");
    bus_expect(ADDR_IRQ_STATUS, 32'h0, "quiet fabric reset, IRQ_STATUS");
    check_irq("quiet fabric reset");

    // Fabric reset during a CTRL transfer never lands a mixed word
    $display("%0.1f ns fabric_reset: fabric reset during CTRL transfers", $realtime);
    for (int phase = 0; phase < 6; phase++) begin
      send_page(make_page(KIND_WORDS));
      send_page(make_page(KIND_TEXT));
      wait_frame_beats(200, "CTRL transfer");
      write_ctrl(2'b11, 1'b0);
      wait_hclk(phase);
      fabric_reset_start();
      fabric_reset_end();
      wait_ctrl_applied("CTRL after fabric reset");
      wait_hclk(100);
      ctrl_possible = 4'b0001;
      wait_traffic_done(10000, "CTRL transfer cut by a fabric reset");
    end
    check_counters("CTRL transfers cut by fabric resets");

    // Check that a fabric reset inside a long core reset brings no counter value from before it
    // Round 2 adds a fabric reset of a quiet core, which sends one more snapshot than round 1, so
    // the counter handshake enters the core reset in each of its two states.
    $display("%0.1f ns fabric_reset: fabric reset inside a long core reset", $realtime);
    write_ctrl(2'b00);
    page = make_page(KIND_TEXT);
    for (int round = 0; round < 3; round++) begin
      send_page(page);
      wait_traffic_done(5000, "page before a long core reset");
      wait_hclk(60);
      if (round == 2) begin
        fabric_reset_start();
        fabric_reset_end();
        wait_hclk(20);
        bus_expect(ADDR_PAGES_OUT, model_pages_out, "quiet fabric reset, PAGES_OUT");
      end
      fork
        core_reset(200);
        begin
          while (!core_in_reset) begin
            @(posedge clk);
          end
          wait_hclk(3);
          fabric_reset_start();
          fabric_reset_end();
          wait_hclk(20);
          bus_expect(ADDR_PAGES_IN, 32'h0, "fabric reset inside a core reset, PAGES_IN");
          bus_expect(ADDR_PAGES_OUT, 32'h0, "fabric reset inside a core reset, PAGES_OUT");
          bus_expect(ADDR_BYTES_OUT, 32'h0, "fabric reset inside a core reset, BYTES_OUT");
          bus_read(ADDR_STATUS, status);
          if (status[0] !== 1'b1) begin
            fail($sformatf("STATUS reads 0x%08x with a fabric reset inside a core reset", status));
          end
          if (!core_in_reset) begin
            fail("core left reset before the counter reads ended");
          end
        end
      join
      wait_abort("long core reset");
      wait_hclk(40);
      bus_expect(ADDR_IRQ_STATUS, 32'h0, "after a fabric reset inside a core reset, IRQ_STATUS");
      check_counters($sformatf("fabric reset inside a core reset, round %0d", round));
    end
  endtask

  task automatic test_registers();
    bus_op_t result;
    bit [31:0] value;
    cmp_page page;
    longint taken;
    start_up(1'b1);
    ready_mode = READY_ALWAYS;

    $display("%0.1f ns registers: reset values", $realtime);
    bus_expect(ADDR_ID, ID_VALUE, "ID");
    bus_expect(ADDR_CTRL, 32'h0, "CTRL reset");
    bus_expect(ADDR_STATUS, 32'h0, "STATUS reset");
    bus_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS reset");
    bus_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
    check_counters("reset values");

    $display("%0.1f ns registers: access types", $realtime);
    for (bit [11:0] address = ADDR_ID; address <= ADDR_BYTES_OUT; address += 4) begin
      if (address != ADDR_CTRL && address != ADDR_IRQ_STATUS && address != ADDR_IRQ_ENABLE) begin
        bus_write(address, 32'hFFFF_FFFF);
      end
    end
    bus_expect(ADDR_ID, ID_VALUE, "ID after write");
    bus_expect(ADDR_STATUS, 32'h0, "STATUS after write");
    bus_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    check_counters("read-only registers after writes");
    bus_write(ADDR_CTRL, 32'hFFFF_FFFC);
    bus_expect(ADDR_CTRL, 32'h0, "CTRL unused bits");
    bus_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    bus_expect(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE");
    bus_write(ADDR_IRQ_ENABLE, 32'h0);
    bus_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE cleared");
    bus_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after writes");

    $display("%0.1f ns registers: ERROR responses", $realtime);
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        bus_single(make_op(1'b1, ADDR_IRQ_ENABLE, 32'h7, 3'(size)), result);
        bus_single(make_op(1'b0, ADDR_ID, 32'h0, 3'(size)), result);
      end
    end
    begin
      bit [11:0] bad [10] = '{12'h005, 12'h006, 12'h007, 12'h011, 12'h028, 12'h02C, 12'h100, 12'h404, 12'h810,
                              12'hFFC};
      foreach (bad[i]) begin
        bus_single(make_op(1'b1, bad[i], 32'h7), result);
        bus_single(make_op(1'b0, bad[i]), result);
      end
    end
    bus_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after refused writes");
    bus_expect(ADDR_CTRL, 32'h0, "CTRL after refused writes");

    // Transfers that are not taken, and an ERROR followed at once by a good transfer
    bus_ops.delete();
    bus_ops.push_back(make_op(1'b1, ADDR_IRQ_ENABLE, 32'h1, 3'd2, 1'b0));
    bus_ops.push_back(make_op(1'b1, ADDR_IRQ_ENABLE, 32'h2, 3'd2, 1'b1, 2'b00));
    bus_ops.push_back(make_op(1'b1, ADDR_IRQ_ENABLE, 32'h4, 3'd2, 1'b1, 2'b01));
    bus_ops.push_back(make_op(1'b1, 12'h030, 32'h7));
    bus_ops.push_back(make_op(1'b1, ADDR_IRQ_ENABLE, 32'h3));
    bus_ops.push_back(make_op(1'b0, ADDR_IRQ_ENABLE));
    bus_ops.push_back(make_op(1'b0, ADDR_IRQ_ENABLE));
    bus_run();
    if (!bus_ops[3].error || bus_ops[4].error || bus_ops[5].error) begin
      fail("pipelined transfers around an ERROR get the wrong responses");
    end
    if (bus_ops[5].rdata !== 32'h0) begin
      fail($sformatf("read in the data phase of a write returns 0x%0x, expected the old value 0", bus_ops[5].rdata));
    end
    if (bus_ops[6].rdata !== 32'h3) begin
      fail($sformatf("IRQ_ENABLE reads 0x%0x after pipelined writes, expected 0x3", bus_ops[6].rdata));
    end
    bus_write(ADDR_IRQ_ENABLE, 32'h0);

    $display("%0.1f ns registers: counters and interrupts after traffic", $realtime);
    send_page(make_page(KIND_TEXT));
    send_page(make_page(KIND_RANDOM), 180, 179);
    send_page(make_page(KIND_RANDOM));
    wait_traffic_done(10000, "counters");
    check_counters("after traffic");
    bus_expect(ADDR_IRQ_STATUS, 32'h3, "causes after traffic");
    check_irq("disabled causes");
    bus_write(ADDR_IRQ_ENABLE, 32'h1);
    check_irq("PAGE_DONE enabled");
    if (irq !== 1'b1) begin
      fail("irq low with PAGE_DONE set and enabled");
    end
    bus_write(ADDR_IRQ_STATUS, 32'h2);
    bus_expect(ADDR_IRQ_STATUS, 32'h1, "W1C of FRAMING");
    bus_write(ADDR_IRQ_STATUS, 32'h0);
    bus_expect(ADDR_IRQ_STATUS, 32'h1, "W1C of nothing");
    bus_write(ADDR_IRQ_STATUS, 32'h1);
    bus_expect(ADDR_IRQ_STATUS, 32'h0, "W1C of PAGE_DONE");
    check_irq("causes cleared");
    if (irq !== 1'b0) begin
      fail("irq high with no cause");
    end
    bus_write(ADDR_IRQ_ENABLE, 32'h7);
    core_reset(20);
    wait_abort("register test reset");
    wait_hclk(20);
    bus_expect(ADDR_IRQ_STATUS, 32'h4, "CORE_RESET cause");
    check_irq("CORE_RESET enabled");
    check_counters("after core reset");

    // Clear the cause, reading IRQ_STATUS in the data phase of the clearing write
    bus_ops.delete();
    bus_ops.push_back(make_op(1'b1, ADDR_IRQ_STATUS, 32'h4));
    bus_ops.push_back(make_op(1'b0, ADDR_IRQ_STATUS));
    bus_ops.push_back(make_op(1'b0, ADDR_IRQ_STATUS));
    bus_run();
    if (bus_ops[1].rdata !== 32'h4 || bus_ops[2].rdata !== 32'h0) begin
      fail($sformatf("IRQ_STATUS reads 0x%0x then 0x%0x around a clearing write of 0x4", bus_ops[1].rdata,
                     bus_ops[2].rdata));
    end
    check_irq("CORE_RESET cleared");
    bus_write(ADDR_IRQ_ENABLE, 32'h0);

    // Read in the data phase of a CTRL write
    bus_ops.delete();
    bus_ops.push_back(make_op(1'b1, ADDR_CTRL, 32'h2));
    bus_ops.push_back(make_op(1'b0, ADDR_CTRL));
    bus_ops.push_back(make_op(1'b0, ADDR_CTRL));
    bus_run();
    if (bus_ops[1].rdata !== 32'h0 || bus_ops[2].rdata !== 32'h2) begin
      fail($sformatf("CTRL reads 0x%0x then 0x%0x around a write of 0x2", bus_ops[1].rdata, bus_ops[2].rdata));
    end
    write_ctrl(2'b00);

    $display("%0.1f ns registers: PAUSE set in the middle of a page", $realtime);
    page = make_page(KIND_WORDS);
    send_page(page, 100, -1);
    wait_host_empty(2000, "first part");
    write_ctrl(CTRL_PAUSE);
    send_page(page, PAGE_BEATS, PAGE_BEATS - 1, 100);
    wait_host_empty(2000, "rest of the page under PAUSE");
    send_page(make_page(KIND_TEXT));
    wait_clk(50);
    taken = beats_taken;
    wait_clk(400);
    if (beats_taken != taken) begin
      fail("a page started with PAUSE set");
    end
    write_ctrl(2'b00);
    wait_traffic_done(10000, "PAUSE");

    $display("%0.1f ns registers: FORCE_RAW set and cleared in the middle of pages", $realtime);
    page = make_page(KIND_TEXT);
    send_page(page, 100, -1);
    wait_host_empty(2000, "first part");
    write_ctrl(CTRL_FORCE_RAW);
    send_page(page, PAGE_BEATS, PAGE_BEATS - 1, 100);
    page = make_page(KIND_WORDS);
    send_page(page, 100, -1);
    wait_host_empty(2000, "raw page first part");
    write_ctrl(2'b00);
    send_page(page, PAGE_BEATS, PAGE_BEATS - 1, 100);
    send_page(make_page(KIND_COUNTER));
    wait_traffic_done(10000, "FORCE_RAW");

    $display("%0.1f ns registers: both CTRL bits changing at once", $realtime);
    page = make_page(KIND_SMALL);
    send_page(page, 60, -1);
    wait_host_empty(2000, "first part");
    write_ctrl(2'b11);
    send_page(page, PAGE_BEATS, PAGE_BEATS - 1, 60);
    send_page(make_page(KIND_TEXT));
    send_page(make_page(KIND_WORDS));
    wait_clk(500);
    write_ctrl(2'b10);
    wait_frame_beats(60, "CTRL 0x2");
    write_ctrl(2'b01, 1'b0);
    wait_ctrl_applied("CTRL 0x1");
    wait_clk(600);
    taken = beats_taken;
    wait_clk(200);
    if (beats_taken != taken) begin
      fail("a page started with PAUSE set after CTRL 0x2 to 0x1");
    end
    write_ctrl(2'b00);
    wait_traffic_done(10000, "two CTRL bits");
    check_counters("registers");
  endtask

  // Main

  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    errors = 0;
    packets_checked = 0;
    pages_decoded = 0;
    cycle = 0;
    rst_low_edges = 0;
    rst_high_edges = 0;
    core_in_reset = 1'b0;
    reset_seen = 1'b0;
    core_resets = 0;
    ready_mode = READY_LOW;
    ready_percent = 100;
    out_hold = 1'b0;
    host_hold = 1'b0;
    host_release_at_reset_exit = 1'b0;
    beats_taken = 0;
    gap_percent = 0;
    gap_longest = 1;
    frame_beats = 0;
    frame_dropping = 1'b0;
    frame_sequence = 0;
    rx_beat = 0;
    rx_expect_abort = 1'b0;
    rx_bad = 1'b0;
    rx_page = null;
    rx_decoder = new();
    aborts_seen = 0;
    packets_done = 0;
    header_shown = 1'b0;
    header_cycle = 0;
    page_first_cycle = 0;
    ctrl_possible = 4'b0001;
    ctrl_value = 2'b00;
    ctrl_writes = 0;
    ctrl_written = 1'b0;
    fabric_resets = 0;
    fabric_rise_time = 0;
    core_reset_time = 0;
    bus_checked = 1'b0;
    bus_reset_before = 1'b0;
    bus_error_first = 1'b0;
    model_pages_in = 0;
    model_pages_started = 0;
    model_framing = 0;
    model_pages_out = 0;
    model_raw_pages = 0;
    model_bytes_out = 0;
    shown_pages_out = 0;
    shown_raw_pages = 0;
    shown_bytes_out = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 0;
    end
    data_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    gap_state = data_state ^ 64'h94D0_49BB_1331_11EB;
    ready_state = data_state ^ 64'h2545_F491_4F6C_DD1D;
    bus_state = data_state ^ 64'h5851_F42D_4C95_7F2D;
    watchdog_ns = 400000.0;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);

    // Check the model itself first
    if (crc32_string("123456789") != 32'hCBF43926) begin
      fail("model CRC-32 of \"123456789\" is wrong");
    end

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "boundary": test_boundary();
      "gaps": test_gaps();
      "framing": test_framing();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "short_reset": test_short_reset();
      "fabric_reset": test_fabric_reset();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

  // Watchdog
  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running at %0.1f ns", test_name, $realtime));
    finish_bench();
  end

  task automatic finish_bench();
    $display("%0d packets checked, %0d coded pages decoded, %0d abort beats, %0d core resets", packets_checked,
             pages_decoded, aborts_seen, core_resets);
    if (errors == 0 && packets_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

endmodule
