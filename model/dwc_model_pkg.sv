package dwc_model_pkg;

  localparam int MAX_CHANNELS = 32;
  localparam int TILE_WIDTH = 64;
  localparam int BEAT_PIXELS = 16;
  localparam int ROW_BEATS = 4;
  localparam int STORE_WORDS = 256;
  localparam int FIRST_WORD_TAPS = 9;
  localparam int WORD_TAPS = 16;

  typedef logic [127:0] word_t;
  typedef logic signed [7:0] pixel_t;
  typedef logic [4 * 128 - 1:0] row_t;

  typedef enum int {
    PACKET_OK,
    PACKET_BAD_HEADER,
    PACKET_SHORT,
    PACKET_LONG,
    PACKET_USER_LOW,
    PACKET_INCOMPLETE
  } packet_status_t;

  // kernel table, by kernel code
  function automatic int kernel_size(int code);
    return 3 + 2 * code;
  endfunction

  function automatic int kernel_half(int code);
    return 1 + code;
  endfunction

  function automatic int kernel_taps(int code);
    return kernel_size(code) * kernel_size(code);
  endfunction

  function automatic int kernel_passes(int code);
    return (kernel_taps(code) + 8) / 9;
  endfunction

  function automatic int kernel_words(int code);
    return 1 + (kernel_taps(code) - FIRST_WORD_TAPS + WORD_TAPS - 1) / WORD_TAPS;
  endfunction

  // header fields
  function automatic int header_channels(word_t header);
    return int'(header[5:0]);
  endfunction

  function automatic int header_height(word_t header);
    return int'(header[15:8]);
  endfunction

  function automatic int header_code(word_t header, int channel);
    return int'(header[16 + 2 * channel +: 2]);
  endfunction

  function automatic bit header_valid(word_t header);
    int channels = header_channels(header);
    return channels >= 1 && channels <= MAX_CHANNELS && header_height(header) != 0;
  endfunction

  // coefficient words of the channels before each channel, and of the whole layer
  function automatic int header_words(word_t header, int channels);
    int words = 0;
    for (int c = 0; c < channels; c++)
      words += kernel_words(header_code(header, c));
    return words;
  endfunction

  // The defined fields are written over fill, so reserved bits and the codes
  // of unused channels keep whatever the caller put there.
  function automatic word_t make_header(word_t fill, int channels, int height, int code[MAX_CHANNELS]);
    word_t header = fill;
    header[5:0] = 6'(channels);
    header[15:8] = 8'(height);
    for (int c = 0; c < MAX_CHANNELS; c++)
      header[16 + 2 * c +: 2] = 2'(code[c]);
    return header;
  endfunction

  // Word w of one channel's coefficients. Bytes beyond the last tap keep fill.
  function automatic word_t coef_word(word_t fill, int code, int w, int taps[$], int scale, int shift, int offset);
    word_t word = fill;
    if (w == 0) begin
      for (int t = 0; t < FIRST_WORD_TAPS; t++)
        word[8 * t +: 8] = 8'(taps[t]);
      word[87:72] = 16'(scale);
      word[93:88] = 6'(shift);
      word[101:94] = 8'(offset);
    end
    else begin
      for (int u = 0; u < WORD_TAPS; u++) begin
        int t = FIRST_WORD_TAPS + WORD_TAPS * (w - 1) + u;
        if (t < kernel_taps(code))
          word[8 * u +: 8] = 8'(taps[t]);
      end
    end
    return word;
  endfunction

  function automatic pixel_t clamp8(longint value);
    if (value > 127)
      return 8'sd127;
    if (value < -128)
      return -8'sd128;
    return pixel_t'(value);
  endfunction

  // prod is at most 37 bits, so a longint holds prod + 2^62 without overflow
  function automatic pixel_t requantize(longint acc, int scale, int shift, int offset);
    longint prod = acc * longint'(scale);
    longint rounded;
    if (shift == 0)
      rounded = prod;
    else
      rounded = (prod + (longint'(1) << (shift - 1))) >>> shift;
    return clamp8(rounded + longint'(offset));
  endfunction

  // one layer, as the engine holds it after a configuration packet
  class dwc_layer;
    int channels;
    int height;
    int code[MAX_CHANNELS];
    int base[MAX_CHANNELS];
    int words;
    word_t store[STORE_WORDS];

    // Taps are decoded from the store once a packet loads, so the model reads
    // the words as sent and not as the bench meant to pack them.
    int taps[MAX_CHANNELS][81];

    function new();
      channels = 0;
      height = 0;
      words = 0;
      foreach (code[c]) begin
        code[c] = 0;
        base[c] = 0;
      end
      foreach (store[a])
        store[a] = '0;
      foreach (taps[c, t])
        taps[c][t] = 0;
    endfunction

    // Reads a packet beat by beat, as the port sees it, and keeps the layer
    // when the packet is well formed.
    function packet_status_t load(word_t data[$], bit last[$], bit user[$]);
      word_t header;
      int total;
      if (data.size() == 0)
        return PACKET_INCOMPLETE;
      header = data[0];
      if (!header_valid(header))
        return PACKET_BAD_HEADER;
      total = header_words(header, header_channels(header));
      for (int b = 0; b < data.size(); b++) begin
        if (b > 0 && b <= total && !user[b])
          return PACKET_USER_LOW;
        if (b < total && last[b])
          return PACKET_SHORT;
        if (b == total) begin
          if (!last[b])
            return PACKET_LONG;
          channels = header_channels(header);
          height = header_height(header);
          words = total;
          for (int c = 0; c < MAX_CHANNELS; c++) begin
            code[c] = c < channels ? header_code(header, c) : 0;
            base[c] = c == 0 ? 0 : base[c - 1] + kernel_words(code[c - 1]);
          end
          for (int a = 0; a < total; a++)
            store[a] = data[1 + a];
          for (int c = 0; c < channels; c++)
            for (int t = 0; t < kernel_taps(code[c]); t++)
              taps[c][t] = tap(c, t);
          return PACKET_OK;
        end
      end
      return PACKET_INCOMPLETE;
    endfunction

    function int tap(int channel, int t);
      word_t word;
      int u;
      if (t < FIRST_WORD_TAPS) begin
        word = store[base[channel]];
        u = t;
      end
      else begin
        word = store[base[channel] + 1 + (t - FIRST_WORD_TAPS) / WORD_TAPS];
        u = (t - FIRST_WORD_TAPS) % WORD_TAPS;
      end
      return int'($signed(word[8 * u +: 8]));
    endfunction

    function int scale(int channel);
      return int'($signed(store[base[channel]][87:72]));
    endfunction

    function int shift(int channel);
      return int'(store[base[channel]][93:88]);
    endfunction

    function int offset(int channel);
      return int'($signed(store[base[channel]][101:94]));
    endfunction
  endclass

  // input pixels of one frame, zero outside it
  class dwc_frame;
    int channels;
    int height;
    pixel_t pixels[];

    function new(int channel_count, int row_count);
      channels = channel_count;
      height = row_count;
      pixels = new[channel_count * row_count * TILE_WIDTH];
      foreach (pixels[i])
        pixels[i] = '0;
    endfunction

    function void set(int channel, int y, int x, pixel_t value);
      pixels[(channel * height + y) * TILE_WIDTH + x] = value;
    endfunction

    function pixel_t get(int channel, int y, int x);
      if (y < 0 || y >= height || x < 0 || x >= TILE_WIDTH)
        return '0;
      return pixels[(channel * height + y) * TILE_WIDTH + x];
    endfunction

    function word_t input_beat(int channel, int y, int beat);
      word_t data;
      for (int i = 0; i < BEAT_PIXELS; i++)
        data[8 * i +: 8] = get(channel, y, BEAT_PIXELS * beat + i);
      return data;
    endfunction
  endclass

  // correlation with zero padding, exact
  function automatic longint convolve(dwc_layer layer, dwc_frame frame, int channel, int y, int x);
    int k = kernel_size(layer.code[channel]);
    int h = kernel_half(layer.code[channel]);
    longint acc = 0;
    for (int i = 0; i < k; i++)
      for (int j = 0; j < k; j++)
        acc += longint'(frame.get(channel, y - h + i, x - h + j)) * longint'(layer.taps[channel][k * i + j]);
    return acc;
  endfunction

  function automatic pixel_t output_pixel(dwc_layer layer, dwc_frame frame, int channel, int y, int x);
    longint acc = convolve(layer, frame, channel, y, x);
    return requantize(acc, layer.scale(channel), layer.shift(channel), layer.offset(channel));
  endfunction

  function automatic word_t output_beat(dwc_layer layer, dwc_frame frame, int channel, int y, int beat);
    word_t data;
    for (int i = 0; i < BEAT_PIXELS; i++)
      data[8 * i +: 8] = output_pixel(layer, frame, channel, y, BEAT_PIXELS * beat + i);
    return data;
  endfunction

  // Leading beats of output row y whose input has all arrived, when rows 0 to
  // rows - 1 of the frame were received and then extra beats of row rows.
  // Beat b reaches h pixels into input beat b + 1 of the lowest row it needs.
  function automatic int received_beats(int code, int channel, int y, int height, int rows, int extra);
    int h = kernel_half(code);
    int lowest = y + h < height ? y + h : height - 1;
    int count = 0;
    for (int b = 0; b < ROW_BEATS; b++) begin
      int need = b + 1 < ROW_BEATS ? b + 1 : ROW_BEATS - 1;
      if (lowest < rows || (lowest == rows && ROW_BEATS * channel + need < extra))
        count++;
      else
        break;
    end
    return count;
  endfunction

  // the four beats of one output row, beat b in bits 128b+127 to 128b
  function automatic row_t output_row(dwc_layer layer, dwc_frame frame, int channel, int y);
    row_t row;
    for (int b = 0; b < ROW_BEATS; b++)
      row[128 * b +: 128] = output_beat(layer, frame, channel, y, b);
    return row;
  endfunction

endpackage
