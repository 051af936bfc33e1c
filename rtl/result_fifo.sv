module result_fifo
  import dwc_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        rst_sync_n,
  input  logic                        operand_valid,
  input  issue_tag_t                  operand_tag,
  input  logic [15:0]                 scale,
  input  logic [5:0]                  shift,
  input  logic [7:0]                  offset,
  input  logic [LANES-1:0][23:0]      sums,
  input  logic                        head_release,
  output logic                        head_valid,
  output logic [LANES-1:0][23:0]      head_sums,
  output logic [1:0][7:0]             head_scale_one,
  output logic [1:0][7:0]             head_scale_two,
  output logic [1:0][7:0]             head_scale_negate,
  output logic [1:0][5:0]             head_shift,
  output logic [1:0][7:0]             head_offset,
  output logic [4:0]                  head_channel,
  output logic [3:0]                  head_group,
  output logic                        head_frame_start,
  output logic                        group_done
);

  // the head register is one of the FIFO_DEPTH places
  localparam int STORAGE = FIFO_DEPTH - 1;
  localparam int HALF = LANES / 2;

  function automatic int pointer_bits(int places);
    int bits;
    bits = 1;
    while ((1 << bits) < places) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int POINTER_BITS = pointer_bits(STORAGE);

  typedef struct packed {
    logic [15:0] scale;
    logic [5:0]  shift;
    logic [7:0]  offset;
    logic [4:0]  channel;
    logic [3:0]  group;
    logic        frame_start;
  } group_fields_t;

  typedef struct packed {
    logic [LANES-1:0][23:0] sums;
    group_fields_t          fields;
  } result_t;

  // radix-4 booth digits of the scale (one, two, negate), which the
  // requantizers take straight from the head register
  function automatic logic [2:0][7:0] booth_digits(logic [15:0] value);
    logic [7:0] one;
    logic [7:0] two;
    logic [7:0] negate;
    logic low;
    for (int k = 0; k < 8; k++) begin
      low = (k == 0) ? 1'b0 : value[2 * k - 1];
      one[k] = value[2 * k] ^ low;
      two[k] = (value[2 * k + 1] & ~value[2 * k] & ~low) | (~value[2 * k + 1] & value[2 * k] & low);
      negate[k] = value[2 * k + 1];
    end
    return {negate, two, one};
  endfunction

  logic [3:0] last_valid;
  group_fields_t [3:0] fields;
  result_t incoming;
  result_t [STORAGE-1:0] storage;
  result_t head_next;
  logic [2:0][7:0] digits_next;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] stored;
  logic write;
  logic head_free;
  logic head_load;
  logic from_storage;
  logic storage_write;
  logic head_tag_clk;

  // fields of the last pass, alongside the lane pipeline
  assign last_valid[0] = operand_valid & operand_tag.last_pass;
  assign fields[0].scale = scale;
  assign fields[0].shift = shift;
  assign fields[0].offset = offset;
  assign fields[0].channel = operand_tag.channel;
  assign fields[0].group = operand_tag.group;
  assign fields[0].frame_start = operand_tag.frame_start;

  for (genvar stage = 1; stage <= 3; stage++) begin : fields_stage
    logic fields_clk;
    logic valid;
    group_fields_t held;

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        valid <= 1'b0;
      end else begin
        valid <= last_valid[stage - 1];
      end
    end

    clock_gate fields_gate (
      .clk         (clk),
      .enable      (last_valid[stage - 1]),
      .test_enable (scan_en),
      .gated_clk   (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      held <= fields[stage - 1];
    end

    assign last_valid[stage] = valid;
    assign fields[stage] = held;
  end

  assign incoming.sums = sums;
  assign incoming.fields = fields[3];

  // head and storage
  // a result goes straight to the head register when nothing waits before
  // it, and to storage otherwise
  assign write = last_valid[3];
  assign head_free = !head_valid || head_release;
  assign from_storage = stored != '0;
  assign head_load = head_free && (from_storage || write);
  assign storage_write = write && !(head_free && !from_storage);
  assign head_next = from_storage ? storage[read_pointer] : incoming;
  assign digits_next = booth_digits(head_next.fields.scale);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      group_done <= 1'b0;
    end else begin
      group_done <= head_valid && head_release;
      if (head_free) begin
        head_valid <= from_storage || write;
      end
      if (storage_write) begin
        write_pointer <= write_pointer == POINTER_BITS'(STORAGE - 1) ? '0 : write_pointer + 1'b1;
      end
      if (head_free && from_storage) begin
        read_pointer <= read_pointer == POINTER_BITS'(STORAGE - 1) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + (POINTER_BITS + 1)'(storage_write) - (POINTER_BITS + 1)'(head_free && from_storage);
    end
  end

  for (genvar entry = 0; entry < STORAGE; entry++) begin : storage_entry
    logic entry_clk;
    result_t held;

    clock_gate entry_gate (
      .clk         (clk),
      .enable      (storage_write && write_pointer == POINTER_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= incoming;
    end

    assign storage[entry] = held;
  end

  // head register in two halves, one beside each requantizer, each with its
  // own copy of the fields
  for (genvar half = 0; half < 2; half++) begin : head_half
    logic head_clk;
    logic [HALF-1:0][23:0] half_sums;
    logic [2:0][7:0] digits;
    logic [5:0] half_shift;
    logic [7:0] half_offset;

    clock_gate head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      half_sums <= head_next.sums[HALF * half +: HALF];
      digits <= digits_next;
      half_shift <= head_next.fields.shift;
      half_offset <= head_next.fields.offset;
    end

    assign head_sums[HALF * half +: HALF] = half_sums;
    assign head_scale_one[half] = digits[0];
    assign head_scale_two[half] = digits[1];
    assign head_scale_negate[half] = digits[2];
    assign head_shift[half] = half_shift;
    assign head_offset[half] = half_offset;
  end

  clock_gate head_tag_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_tag_clk)
  );

  always_ff @(posedge head_tag_clk) begin
    head_channel <= head_next.fields.channel;
    head_group <= head_next.fields.group;
    head_frame_start <= head_next.fields.frame_start;
  end

endmodule
