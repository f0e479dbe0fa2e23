// ============================================================================
// tb_butterfly.cpp
// Butterfly lanes against the exact model, cycle by cycle
// ============================================================================

#include <cinttypes>
#include <deque>
#include <vector>

#include "Vtb_butterfly.h"
#include "arith_model.h"
#include "verilated.h"

namespace {

const std::vector<int64_t> kSampleCorners = {-32768, -32767, -16384, -1, 0, 1, 16384, 32767};
const std::vector<int64_t> kTwiddleCorners = {-32768, -23170, -1, 0, 1, 23170, 32767};
const std::vector<int64_t> kAddendCorners = {-32768, -32767, -1, 0, 1, 32767};

struct Input {
  bool valid;
  uint32_t tag;
  int64_t a_re;
  int64_t a_im;
  int64_t b_re;
  int64_t b_im;
  int64_t w_re;
  int64_t w_im;
  bool quarter;
};

struct Observed {
  bool valid;
  uint32_t tag;
  uint32_t y0_re;
  uint32_t y0_im;
  uint32_t y1_re;
  uint32_t y1_im;
  bool saturated;
};

// Expected behaviour of one lane: a valid pipeline cleared by reset and a
// history of the inputs captured on the last edges
class LaneModel {
 public:
  LaneModel(const char* name, int edges, int tag_width)
      : name_(name), edges_(edges), tag_mask_((1u << tag_width) - 1), valid_(edges, false) {}

  void reset() { valid_.assign(edges_, false); }

  void edge(const Input& input) {
    valid_.pop_back();
    valid_.insert(valid_.begin(), input.valid);
    history_.push_back(input);
    if (static_cast<int>(history_.size()) > edges_) {
      history_.pop_front();
    }
  }

  void compare(const Observed& observed, arith::Checker& checker, uint64_t cycle) {
    char detail[240];
    const bool expected_valid = valid_.back();
    std::snprintf(detail, sizeof detail, "%s cycle %" PRIu64 " valid %d expected %d", name_, cycle, observed.valid,
                  expected_valid);
    checker.expect(observed.valid == expected_valid, "valid", detail);
    if (!expected_valid || static_cast<int>(history_.size()) < edges_) {
      return;
    }

    const Input& input = history_.front();
    const arith::LaneResult expected =
        arith::butterfly(input.a_re, input.a_im, input.b_re, input.b_im, input.w_re, input.w_im, input.quarter);
    std::snprintf(detail, sizeof detail,
                  "%s cycle %" PRIu64 " a=(%" PRId64 ",%" PRId64 ") b=(%" PRId64 ",%" PRId64 ") w=(%" PRId64 ",%" PRId64
                  ") q=%d expected y0=(%" PRId64 ",%" PRId64 ") y1=(%" PRId64 ",%" PRId64 ") sat=%d",
                  name_, cycle, input.a_re, input.a_im, input.b_re, input.b_im, input.w_re, input.w_im,
                  input.quarter ? 1 : 0, expected.y0_re, expected.y0_im, expected.y1_re, expected.y1_im,
                  expected.saturated ? 1 : 0);
    checker.expect(observed.tag == (input.tag & tag_mask_), "tag", detail);
    checker.expect(arith::sign_extend(observed.y0_re, 16) == expected.y0_re, "y0 re", detail);
    checker.expect(arith::sign_extend(observed.y0_im, 16) == expected.y0_im, "y0 im", detail);
    checker.expect(arith::sign_extend(observed.y1_re, 16) == expected.y1_re, "y1 re", detail);
    checker.expect(arith::sign_extend(observed.y1_im, 16) == expected.y1_im, "y1 im", detail);
    checker.expect(observed.saturated == expected.saturated, "saturation flag", detail);
    saturated_ += expected.saturated;
    unsaturated_ += !expected.saturated;
  }

  uint64_t saturated() const { return saturated_; }
  uint64_t unsaturated() const { return unsaturated_; }

 private:
  const char* name_;
  int edges_;
  uint32_t tag_mask_;
  std::vector<bool> valid_;
  std::deque<Input> history_;
  uint64_t saturated_ = 0;
  uint64_t unsaturated_ = 0;
};

class Bench {
 public:
  Bench() : four_("MULTS=4", 2, 8), three_("MULTS=3", 3, 11), checker_("butterfly") {
    dut_.clk = 0;
    dut_.rst_n = 0;
    dut_.eval();
  }

  void drive(const Input& input) {
    dut_.in_valid = input.valid;
    dut_.in_tag = input.tag;
    dut_.a_re = static_cast<uint16_t>(arith::to_bits(input.a_re, 16));
    dut_.a_im = static_cast<uint16_t>(arith::to_bits(input.a_im, 16));
    dut_.b_re = static_cast<uint16_t>(arith::to_bits(input.b_re, 16));
    dut_.b_im = static_cast<uint16_t>(arith::to_bits(input.b_im, 16));
    dut_.w_re = static_cast<uint16_t>(arith::to_bits(input.w_re, 16));
    dut_.w_im = static_cast<uint16_t>(arith::to_bits(input.w_im, 16));
    dut_.quarter = input.quarter;
  }

  // One rising edge with the input held, then the comparison
  void cycle(const Input& input) {
    drive(input);
    dut_.eval();
    dut_.clk = 1;
    dut_.eval();
    four_.edge(input);
    three_.edge(input);
    if (!dut_.rst_n) {
      four_.reset();
      three_.reset();
    }
    dut_.clk = 0;
    dut_.eval();
    compare();
    checker_.vector();
    ++cycles_;
  }

  // The reset is asynchronous, so it is checked before any clock edge
  void set_reset(bool asserted) {
    dut_.rst_n = asserted ? 0 : 1;
    dut_.eval();
    if (asserted) {
      four_.reset();
      three_.reset();
      compare();
    }
  }

  int finish() {
    std::printf("butterfly: %" PRIu64 " cycles, saturated results MULTS=4 %" PRIu64 " MULTS=3 %" PRIu64 "\n", cycles_,
                four_.saturated(), three_.saturated());
    checker_.expect(four_.saturated() > 0 && three_.saturated() > 0, "coverage", "no saturated result was exercised");
    checker_.expect(four_.unsaturated() > 0 && three_.unsaturated() > 0, "coverage", "no plain result was exercised");
    return checker_.finish();
  }

 private:
  void compare() {
    four_.compare({static_cast<bool>(dut_.four_valid), dut_.four_tag, dut_.four_y0_re, dut_.four_y0_im, dut_.four_y1_re,
                   dut_.four_y1_im, static_cast<bool>(dut_.four_saturated)},
                  checker_, cycles_);
    three_.compare({static_cast<bool>(dut_.three_valid), dut_.three_tag, dut_.three_y0_re, dut_.three_y0_im,
                    dut_.three_y1_re, dut_.three_y1_im, static_cast<bool>(dut_.three_saturated)},
                   checker_, cycles_);
  }

  Vtb_butterfly dut_;
  LaneModel four_;
  LaneModel three_;
  arith::Checker checker_;
  uint64_t cycles_ = 0;
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  const uint64_t seed = arith::seed_from_args(argc, argv);
  std::mt19937_64 random(seed);
  Bench bench;

  auto random_input = [&random]() {
    const uint64_t draw = random();
    Input input;
    input.valid = (draw & 7) != 0;
    input.tag = static_cast<uint32_t>(draw >> 3) & 0x7ff;
    input.a_re = arith::sign_extend(random(), 16);
    input.a_im = arith::sign_extend(random(), 16);
    input.b_re = arith::sign_extend(random(), 16);
    input.b_im = arith::sign_extend(random(), 16);
    input.w_re = arith::sign_extend(random(), 16);
    input.w_im = arith::sign_extend(random(), 16);
    input.quarter = ((draw >> 20) & 1) && input.w_im >= 0;
    return input;
  };

  // Clocked while in reset: nothing may come out
  for (int count = 0; count < 4; ++count) {
    bench.cycle(random_input());
  }
  bench.set_reset(false);

  // All corner combinations, the quarter turn only with w_im >= 0
  for (int64_t a_re : kAddendCorners) {
    for (int64_t a_im : kAddendCorners) {
      for (int64_t b_re : kSampleCorners) {
        for (int64_t b_im : kSampleCorners) {
          for (int64_t w_re : kTwiddleCorners) {
            for (int64_t w_im : kTwiddleCorners) {
              for (int quarter = 0; quarter <= (w_im >= 0 ? 1 : 0); ++quarter) {
                Input input = random_input();
                input.a_re = a_re;
                input.a_im = a_im;
                input.b_re = b_re;
                input.b_im = b_im;
                input.w_re = w_re;
                input.w_im = w_im;
                input.quarter = quarter != 0;
                bench.cycle(input);
              }
            }
          }
        }
      }
    }
  }

  // Random operands with a reset pulse in the middle
  for (int count = 0; count < 400000; ++count) {
    if (count == 200000) {
      bench.set_reset(true);
      bench.set_reset(false);
    }
    bench.cycle(random_input());
  }

  std::printf("butterfly: seed %" PRIu64 "\n", seed);
  return bench.finish();
}
