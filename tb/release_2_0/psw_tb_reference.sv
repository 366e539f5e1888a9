package psw_tb_reference;

  // SIZES
  localparam int LINES = 16;
  localparam int TONES = 32;
  localparam int BEATS_PER_ROW = 4;
  localparam int BEATS_PER_TONE = LINES * BEATS_PER_ROW;
  localparam int BEATS_PER_REBUILD = TONES * BEATS_PER_TONE;
  localparam int PAIRS_PER_TONE = 32;
  localparam int CYCLE_BUDGET = 5520;

  // ENTRY FIELDS
  function automatic longint real_part(input logic [31:0] entry);
    return longint'($signed(entry[31:16]));
  endfunction

  function automatic longint imaginary_part(input logic [31:0] entry);
    return longint'($signed(entry[15:0]));
  endfunction

  function automatic logic [31:0] slot_of(input logic [127:0] beat, input int slot);
    return beat[32 * slot +: 32];
  endfunction

  // ROUNDING AND SATURATION
  function automatic longint round_half_even(input longint accumulator);
    longint value;
    longint fraction;
    value = accumulator >>> 12;
    fraction = accumulator & 64'hFFF;
    if (fraction > 64'h800 || (fraction == 64'h800 && value[0]))
      value = value + 1;
    return value;
  endfunction

  function automatic bit out_of_range(input longint value);
    return value > 32767 || value < -32768;
  endfunction

  function automatic logic [15:0] round_saturate(input longint accumulator);
    longint value = round_half_even(accumulator);
    if (value > 32767)
      value = 32767;
    if (value < -32768)
      value = -32768;
    return value[15:0];
  endfunction

  // ONE PRECODER ENTRY
  // The accumulators are 64 bits wide, so they hold the 40-bit sum exactly.
  function automatic logic [31:0] rebuild_entry(input logic [31:0] start,
                                                input logic [31:0] row_terms[LINES],
                                                input logic [31:0] corrections[LINES],
                                                input int terms,
                                                output bit saturated);
    longint accumulator_real;
    longint accumulator_imaginary;
    accumulator_real = real_part(start) <<< 12;
    accumulator_imaginary = imaginary_part(start) <<< 12;
    for (int i = 0; i < terms; i++) begin
      accumulator_real -= real_part(row_terms[i]) * real_part(corrections[i])
                          - imaginary_part(row_terms[i]) * imaginary_part(corrections[i]);
      accumulator_imaginary -= real_part(row_terms[i]) * imaginary_part(corrections[i])
                               + imaginary_part(row_terms[i]) * real_part(corrections[i]);
    end
    saturated = out_of_range(round_half_even(accumulator_real))
                || out_of_range(round_half_even(accumulator_imaginary));
    return {round_saturate(accumulator_real), round_saturate(accumulator_imaginary)};
  endfunction

  // SUBSET SHAPE
  function automatic int active_count(input logic [15:0] mask);
    int count = 0;
    for (int n = 0; n < LINES; n++)
      count += mask[n];
    return count;
  endfunction

  function automatic int beats_per_row(input logic [15:0] mask);
    return (active_count(mask) + 3) / 4;
  endfunction

  function automatic int beats_per_rebuild(input logic [15:0] mask);
    return TONES * active_count(mask) * beats_per_row(mask);
  endfunction

endpackage
