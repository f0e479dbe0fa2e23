// ============================================================================
// dp_ref.svh
// Integer reference arithmetic for the datapath benches
// ============================================================================

function automatic int sat16(input longint value);
  if (value > 32767) begin
    return 32767;
  end
  if (value < -32768) begin
    return -32768;
  end
  return int'(value);
endfunction

function automatic bit clips16(input longint value);
  return (value > 32767) || (value < -32768);
endfunction

// rmul(a, b) = sat16((a b + 2^14) >> 15)
function automatic longint rmul_raw(input longint a, input longint b);
  return (a * b + 64'sd16384) >>> 15;
endfunction

function automatic int table_round(input real value);
  int rounded;
  rounded = int'($floor(value + 0.5));
  return (rounded > 32767) ? 32767 : rounded;
endfunction

function automatic int twiddle_cos(input int t);
  return table_round(32768.0 * $cos(2.0 * 3.14159265358979323846 * t / 256.0));
endfunction

function automatic int twiddle_sin(input int t);
  return table_round(32768.0 * $sin(2.0 * 3.14159265358979323846 * t / 256.0));
endfunction

function automatic int window_value(input int m);
  return table_round(32768.0 * $sin(3.14159265358979323846 * (m + 0.5) / 256.0));
endfunction

function automatic int signed16(input logic [15:0] value);
  return int'(signed'(value));
endfunction

function automatic logic [31:0] pack_sample(input int re, input int im);
  return {im[15:0], re[15:0]};
endfunction

function automatic logic [7:0] bitrev8(input logic [7:0] k);
  logic [7:0] reversed;
  for (int b = 0; b < 8; b++) begin
    reversed[b] = k[7-b];
  end
  return reversed;
endfunction

// Word of bin k in layout 0: {element, bank, address}
function automatic logic [7:0] bin_word(input logic [7:0] k);
  logic [6:0] low;
  logic [5:0] address;
  low = k[6:0];
  for (int b = 0; b < 6; b++) begin
    address[b] = low[6-b];
  end
  return {k[7], ^low, address};
endfunction

// Saturating add of a coefficient into one element, also flags saturation
function automatic logic [32:0] add_element(input logic [31:0] element, input logic [31:0] coef);
  longint re;
  longint im;
  re = longint'(signed16(element[15:0])) + signed16(coef[15:0]);
  im = longint'(signed16(element[31:16])) + signed16(coef[31:16]);
  return {clips16(re) | clips16(im), pack_sample(sat16(re), sat16(im))};
endfunction
