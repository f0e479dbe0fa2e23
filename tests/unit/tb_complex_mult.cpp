// ============================================================================
// tb_complex_mult.cpp
// Complex multiplier against exact rounding
// ============================================================================

#include <cinttypes>
#include <vector>

#include "Vtb_complex_mult.h"
#include "arith_model.h"
#include "verilated.h"

namespace {

// Extremes, rounding ties (with +-1) and the 45 degree twiddle
const std::vector<int64_t> kCorners = {-32768, -32767, -23170, -16384, -1, 0, 1, 16384, 23170, 32766, 32767};

constexpr uint64_t kMask33 = (uint64_t{1} << 33) - 1;

// Rounded product from the carry-save rows, as the lane's final add forms it
int64_t resolve(uint64_t sum_row, uint64_t carry_row) {
  return arith::floor_shift(arith::sign_extend((sum_row + carry_row) & kMask33, 33), 15);
}

struct Coverage {
  uint64_t ties = 0;
  uint64_t out_of_range = 0;
  uint64_t quarter_turns = 0;
};

void check(Vtb_complex_mult& dut, arith::Checker& checker, Coverage& coverage, int64_t b_re, int64_t b_im,
           int64_t w_re, int64_t w_im, bool quarter) {
  const arith::Twiddle twiddle = arith::apply_quarter(w_re, w_im, quarter);

  dut.b_re = static_cast<uint16_t>(arith::to_bits(b_re, 16));
  dut.b_im = static_cast<uint16_t>(arith::to_bits(b_im, 16));
  dut.w_re = static_cast<uint16_t>(arith::to_bits(w_re, 16));
  dut.w_im = static_cast<uint16_t>(arith::to_bits(w_im, 16));
  dut.quarter = quarter;

  // The three-multiply form takes the pre-sums of the rotated twiddle
  dut.three_b_re = dut.b_re;
  dut.three_b_im = dut.b_im;
  dut.three_w_re = static_cast<uint16_t>(arith::to_bits(twiddle.re, 16));
  dut.b_sum = static_cast<uint32_t>(arith::to_bits(b_re + b_im, 17));
  dut.w_difference = static_cast<uint32_t>(arith::to_bits(twiddle.im - twiddle.re, 17));
  dut.w_sum = static_cast<uint32_t>(arith::to_bits(twiddle.re + twiddle.im, 17));
  dut.eval();
  checker.vector();

  const arith::Product expected = arith::complex_product(b_re, b_im, twiddle);
  char detail[200];
  std::snprintf(detail, sizeof detail, "b=(%" PRId64 ",%" PRId64 ") w=(%" PRId64 ",%" PRId64 ") q=%d expected (%" PRId64 ",%" PRId64 ")",
                b_re, b_im, w_re, w_im, quarter ? 1 : 0, expected.re, expected.im);

  checker.expect(resolve(dut.four_sum_re, dut.four_carry_re) == expected.re, "four-multiply re", detail);
  checker.expect(resolve(dut.four_sum_im, dut.four_carry_im) == expected.im, "four-multiply im", detail);
  checker.expect(resolve(dut.three_sum_re, dut.three_carry_re) == expected.re, "three-multiply re", detail);
  checker.expect(resolve(dut.three_sum_im, dut.three_carry_im) == expected.im, "three-multiply im", detail);

  // The lane does not store bit 0 of the carry rows
  checker.expect(((dut.four_carry_re | dut.four_carry_im | dut.three_carry_re | dut.three_carry_im) & 1) == 0,
                 "carry row bit 0", detail);

  const int64_t exact_re = b_re * twiddle.re - b_im * twiddle.im;
  const int64_t exact_im = b_re * twiddle.im + b_im * twiddle.re;
  coverage.ties += ((exact_re & 0x7fff) == 0x4000) + ((exact_im & 0x7fff) == 0x4000);
  coverage.out_of_range += arith::overflows16(expected.re) + arith::overflows16(expected.im);
  coverage.quarter_turns += quarter;
}

// The quarter turn is only used with w_im >= 0
void check_both_turns(Vtb_complex_mult& dut, arith::Checker& checker, Coverage& coverage, int64_t b_re, int64_t b_im,
                      int64_t w_re, int64_t w_im) {
  check(dut, checker, coverage, b_re, b_im, w_re, w_im, false);
  if (w_im >= 0) {
    check(dut, checker, coverage, b_re, b_im, w_re, w_im, true);
  }
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  const uint64_t seed = arith::seed_from_args(argc, argv);
  Vtb_complex_mult dut;
  arith::Checker checker("complex_mult");
  Coverage coverage;

  // All corner combinations
  for (int64_t b_re : kCorners) {
    for (int64_t b_im : kCorners) {
      for (int64_t w_re : kCorners) {
        for (int64_t w_im : kCorners) {
          check_both_turns(dut, checker, coverage, b_re, b_im, w_re, w_im);
        }
      }
    }
  }

  // Random operands, each replaced by a corner one time in eight
  std::mt19937_64 random(seed);
  auto operand = [&random]() {
    const uint64_t draw = random();
    if ((draw & 7) == 0) {
      return kCorners[(draw >> 3) % kCorners.size()];
    }
    return arith::sign_extend(draw >> 16, 16);
  };
  for (int count = 0; count < 500000; ++count) {
    const int64_t b_re = operand();
    const int64_t b_im = operand();
    const int64_t w_re = operand();
    const int64_t w_im = operand();
    check_both_turns(dut, checker, coverage, b_re, b_im, w_re, w_im);
  }

  std::printf("complex_mult: seed %" PRIu64 ", %" PRIu64 " rounding ties, %" PRIu64 " results beyond 16 bits, %" PRIu64 " quarter turns\n",
              seed, coverage.ties, coverage.out_of_range, coverage.quarter_turns);
  checker.expect(coverage.ties > 0, "coverage", "no rounding tie was exercised");
  checker.expect(coverage.out_of_range > 0, "coverage", "no result beyond 16 bits was exercised");
  checker.expect(coverage.quarter_turns > 0, "coverage", "no quarter turn was exercised");
  return checker.finish();
}
