package dwc_pkg;

  // lane geometry
  localparam int LANES = 6;
  localparam int WIDTH = 64;
  localparam int GROUPS = (WIDTH + LANES - 1) / LANES;
  localparam int COLUMNS = LANES + 8;
  localparam int ROWS = 9;
  localparam int SLOTS = 9;

  // layer limits
  localparam int CHANNELS = 32;
  localparam int WORDS = 256;
  localparam int SLOT_MACROS = 8;

  // results waiting for a requantizer
  localparam int FIFO_DEPTH = 12;

  // kernel codes
  localparam logic [1:0] KERNEL_3 = 2'd0;
  localparam logic [1:0] KERNEL_5 = 2'd1;
  localparam logic [1:0] KERNEL_7 = 2'd2;
  localparam logic [1:0] KERNEL_9 = 2'd3;

  typedef logic signed [7:0] pixel_t;

  typedef struct packed {
    logic [1:0] kernel;
    logic [3:0] pass;
    logic       first_pass;
    logic       last_pass;
    logic [4:0] channel;
    logic [3:0] group;
    logic       frame_start;
  } issue_tag_t;

  function automatic int unsigned kernel_size(logic [1:0] code);
    return 3 + 2 * int'(code);
  endfunction

  function automatic int unsigned kernel_passes(logic [1:0] code);
    case (code)
      KERNEL_3: return 1;
      KERNEL_5: return 3;
      KERNEL_7: return 6;
      default: return 9;
    endcase
  endfunction

  function automatic int unsigned kernel_words(logic [1:0] code);
    case (code)
      KERNEL_3: return 1;
      KERNEL_5: return 2;
      KERNEL_7: return 4;
      default: return 6;
    endcase
  endfunction

  // coefficient word that holds the last tap of a pass
  function automatic int unsigned pass_word(int unsigned pass);
    return pass == 0 ? 0 : 1 + (9 * pass - 1) / 16;
  endfunction

endpackage
