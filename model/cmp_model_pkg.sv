// Ocana-CMP reference model

package cmp_model_pkg;

  localparam int PAGE_BEATS = 256;
  localparam int PAGE_BYTES = 4096;
  localparam int PAGE_TUPLES = 1024;
  localparam int DICT_DEPTH = 64;
  localparam int CODED_BITS_MAX = 32768;
  localparam int CODE_BITS_LONGEST = 33792;
  localparam int CODE_BEATS_MAX = CODE_BITS_LONGEST / 128;

  typedef bit [127:0] beat_t;

  // Header beat
  function automatic beat_t header_beat(int length, bit raw, bit framing, bit abort,
                                        bit [15:0] sequence_number, bit [31:0] crc);
    beat_t header;
    header = '0;
    header[12:0] = 13'(length);
    header[16] = raw;
    header[17] = framing;
    header[18] = abort;
    header[47:32] = sequence_number;
    header[95:64] = crc;
    return header;
  endfunction

  // CRC-32, reflected polynomial 0xEDB88320
  function automatic bit [31:0] crc32_byte(bit [31:0] crc, bit [7:0] data);
    bit [31:0] value;
    value = crc ^ {24'h0, data};
    for (int k = 0; k < 8; k++) begin
      value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
    end
    return value;
  endfunction

  function automatic bit [31:0] crc32_string(string text);
    bit [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int k = 0; k < text.len(); k++) begin
      crc = crc32_byte(crc, text[k]);
    end
    return ~crc;
  endfunction

  // Match type prefix, first bit first
  function automatic string match_type(bit [3:0] mask);
    case (mask)
      4'b1111: return "0";
      4'b0111: return "100";
      4'b1110: return "1010";
      4'b1011: return "1011";
      4'b1101: return "1100";
      4'b0011: return "11010";
      4'b0110: return "11011";
      4'b1100: return "11100";
      4'b0101: return "11101";
      4'b1010: return "11110";
      4'b1001: return "11111";
      default: return "";
    endcase
  endfunction

  class cmp_dictionary;
    bit [31:0] entry [DICT_DEPTH];

    function new();
      preset();
    endfunction

    function void preset();
      for (int i = 0; i < DICT_DEPTH; i++) begin
        entry[i] = {4{8'(i)}};
      end
    endfunction

    // Find the entry with the most matching bytes, lowest location first
    function int search(bit [31:0] tuple, output bit [3:0] mask);
      int location;
      int best_count;
      location = 0;
      best_count = -1;
      mask = '0;
      for (int j = 0; j < DICT_DEPTH; j++) begin
        bit [3:0] byte_match;
        int count;
        for (int k = 0; k < 4; k++) begin
          byte_match[k] = (tuple[8*k +: 8] == entry[j][8*k +: 8]);
        end
        count = $countones(byte_match);
        if (count > best_count) begin
          best_count = count;
          location = j;
          mask = byte_match;
        end
      end
      return location;
    endfunction

    function void update(bit [31:0] tuple);
      bit [3:0] mask;
      int location;
      int last;
      location = search(tuple, mask);
      last = (mask == 4'b1111) ? location : DICT_DEPTH - 1;
      for (int j = last; j > 0; j--) begin
        entry[j] = entry[j-1];
      end
      entry[0] = tuple;
    endfunction

    // Code word of a tuple, bit 0 enters the payload first
    function int code_word(bit [31:0] tuple, output bit [32:0] word);
      bit [3:0] mask;
      int location;
      int length;
      string prefix;
      word = '0;
      location = search(tuple, mask);
      if ($countones(mask) < 2) begin
        word[0] = 1'b1;
        word[32:1] = tuple;
        return 33;
      end
      word[0] = 1'b0;
      for (int k = 0; k < 6; k++) begin
        word[1+k] = location[k];
      end
      length = 7;
      prefix = match_type(mask);
      for (int k = 0; k < prefix.len(); k++) begin
        word[length] = (prefix[k] == "1");
        length++;
      end
      for (int k = 0; k < 4; k++) begin
        if (!mask[k]) begin
          for (int b = 0; b < 8; b++) begin
            word[length] = tuple[8*k+b];
            length++;
          end
        end
      end
      return length;
    endfunction

    function int code_length(bit [31:0] tuple);
      bit [32:0] word;
      return code_word(tuple, word);
    endfunction
  endclass

  // A page and its expected packet
  class cmp_page;
    beat_t beat [PAGE_BEATS];
    beat_t code [CODE_BEATS_MAX];
    int code_bits;
    bit [31:0] crc;
    bit framing;
    bit raw;
    int length;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (beat[i]) beat[i] = '0;
      foreach (code[i]) code[i] = '0;
      code_bits = 0;
      crc = '0;
      framing = 1'b0;
      raw = 1'b0;
      length = 0;
    endfunction

    function bit [31:0] tuple(int index);
      return beat[index/4][32*(index%4) +: 32];
    endfunction

    function void set_tuple(int index, bit [31:0] value);
      beat[index/4][32*(index%4) +: 32] = value;
    endfunction

    function bit [7:0] page_byte(int index);
      return beat[index/16][8*(index%16) +: 8];
    endfunction

    // Code the page and take its CRC
    function void encode();
      cmp_dictionary dictionary;
      bit [32:0] word;
      int word_length;
      dictionary = new();
      foreach (code[i]) code[i] = '0;
      code_bits = 0;
      for (int i = 0; i < PAGE_TUPLES; i++) begin
        word_length = dictionary.code_word(tuple(i), word);
        for (int k = 0; k < word_length; k++) begin
          code[code_bits/128][code_bits%128] = word[k];
          code_bits++;
        end
        dictionary.update(tuple(i));
      end
      crc = 32'hFFFFFFFF;
      for (int i = 0; i < PAGE_BYTES; i++) begin
        crc = crc32_byte(crc, page_byte(i));
      end
      crc = ~crc;
    endfunction

    function bit fits();
      return code_bits <= CODED_BITS_MAX;
    endfunction

    // Raw flag and LENGTH, once encode has run
    function void choose(bit force_raw);
      raw = force_raw || !fits();
      length = raw ? PAGE_BYTES : (code_bits + 7) / 8;
    endfunction

    function int payload_beats();
      return raw ? PAGE_BEATS : (length + 15) / 16;
    endfunction

    function beat_t payload(int index);
      return raw ? beat[index] : code[index];
    endfunction

    function beat_t header(bit [15:0] sequence_number);
      return header_beat(length, raw, framing, 1'b0, sequence_number, crc);
    endfunction
  endclass

  // Coded payload back to a page
  class cmp_decoder;
    beat_t payload [PAGE_BEATS];
    beat_t page [PAGE_BEATS];
    int length;
    int bits_read;
    string message;

    local int position;
    local int limit;

    local function bit next_bit();
      bit value;
      value = payload[position/128][position%128];
      position++;
      return value;
    endfunction

    local function bit [31:0] next_field(int width);
      bit [31:0] value;
      value = '0;
      for (int k = 0; k < width; k++) begin
        value[k] = next_bit();
      end
      return value;
    endfunction

    // Returns 1 when the payload decodes cleanly
    function bit run();
      cmp_dictionary dictionary;
      int beats;
      dictionary = new();
      position = 0;
      message = "";
      if (length < 1 || length > PAGE_BYTES) begin
        message = $sformatf("LENGTH %0d out of range", length);
        return 0;
      end
      beats = (length + 15) / 16;
      limit = 8 * length;
      for (int i = 0; i < PAGE_TUPLES; i++) begin
        bit [31:0] tuple;
        if (position + 8 > limit) begin
          message = $sformatf("code word %0d starts past LENGTH", i);
          return 0;
        end
        if (next_bit()) begin
          tuple = next_field(32);
        end else begin
          int location;
          string prefix;
          bit [3:0] mask;
          bit found;
          location = int'(next_field(6));
          if (location >= DICT_DEPTH) begin
            message = $sformatf("code word %0d names location %0d", i, location);
            return 0;
          end
          prefix = "";
          found = 1'b0;
          mask = '0;
          while (!found && prefix.len() < 5) begin
            prefix = {prefix, next_bit() ? "1" : "0"};
            for (int m = 0; m < 16; m++) begin
              if (match_type(4'(m)) == prefix) begin
                found = 1'b1;
                mask = 4'(m);
              end
            end
          end
          if (!found) begin
            message = $sformatf("code word %0d has no match type", i);
            return 0;
          end
          tuple = dictionary.entry[location];
          for (int k = 0; k < 4; k++) begin
            if (!mask[k]) begin
              tuple[8*k +: 8] = 8'(next_field(8));
            end
          end
        end
        if (position > limit) begin
          message = $sformatf("code word %0d ends past LENGTH", i);
          return 0;
        end
        page[i/4][32*(i%4) +: 32] = tuple;
        dictionary.update(tuple);
      end
      bits_read = position;
      if ((bits_read + 7) / 8 != length) begin
        message = $sformatf("code takes %0d bits, LENGTH %0d", bits_read, length);
        return 0;
      end
      for (int n = bits_read; n < 128 * beats; n++) begin
        if (payload[n/128][n%128]) begin
          message = $sformatf("padding bit %0d is set", n);
          return 0;
        end
      end
      return 1;
    endfunction
  endclass

endpackage
