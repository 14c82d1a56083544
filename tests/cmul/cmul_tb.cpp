// Complex multiplier unit test
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <vector>

#include "Vfde_cmul.h"
#include "verilated.h"

namespace {

const int TWIDDLE_SHIFT = 10;
const int WEIGHT_SHIFT = 4;
// The factor leads the sample by a cycle, and z follows the sample by three
const int LATENCY = 4;
const int MAX_LATENCY = 8;
// The butterfly gives no sample part outside +-32768, so mismatches within it are counted apart
const int BUTTERFLY_LIMIT = 32768;
const uint32_t FACTOR_PAIRS = 1u << 24;

struct Operands {
  int32_t y_re;
  int32_t y_im;
  int32_t f_re;
  int32_t f_im;
  bool weighted;
};

struct Case {
  Operands operands;
  uint32_t expected;
};

Vfde_cmul* dut;
const char* form = "";
uint64_t random_state = 0x243f6a8885a308d3ull;
uint64_t mismatches = 0;
uint64_t butterfly_mismatches = 0;
uint64_t shown = 10;
uint64_t checked = 0;

uint64_t next_random() {
  random_state ^= random_state << 13;
  random_state ^= random_state >> 7;
  random_state ^= random_state << 17;
  return random_state;
}

int32_t sign_extend(uint32_t value, int bits) {
  uint32_t mask = (1u << bits) - 1;
  value &= mask;
  return (value >> (bits - 1)) ? int32_t(value) - int32_t(1u << bits) : int32_t(value);
}

int64_t saturate16(int64_t value) {
  if (value > 32767) return 32767;
  if (value < -32768) return -32768;
  return value;
}

// Round half up and shift
int64_t round_shift(int64_t value, int shift) {
  return (value + (int64_t(1) << (shift - 1))) >> shift;
}

uint32_t product(const Operands& x) {
  int shift = x.weighted ? WEIGHT_SHIFT : TWIDDLE_SHIFT;
  int64_t re = int64_t(x.y_re) * x.f_re - int64_t(x.y_im) * x.f_im;
  int64_t im = int64_t(x.y_re) * x.f_im + int64_t(x.y_im) * x.f_re;
  uint32_t re16 = uint32_t(saturate16(round_shift(re, shift))) & 0xffff;
  uint32_t im16 = uint32_t(saturate16(round_shift(im, shift))) & 0xffff;
  return (im16 << 16) | re16;
}

bool in_butterfly_range(const Operands& x) {
  return x.y_re >= -BUTTERFLY_LIMIT && x.y_re <= BUTTERFLY_LIMIT && x.y_im >= -BUTTERFLY_LIMIT &&
         x.y_im <= BUTTERFLY_LIMIT;
}

// Drive one case's factor with the previous case's sample
void drive(const Operands& factor, const Operands& sample, bool valid) {
  dut->factor = ((uint32_t(factor.f_im) & 0xfff) << 12) | (uint32_t(factor.f_re) & 0xfff);
  dut->valid = valid;
  dut->weighted = sample.weighted;
  dut->y = (uint64_t(uint32_t(sample.y_im) & 0x1ffff) << 17) | (uint32_t(sample.y_re) & 0x1ffff);
}

// Clock one cycle with inputs set while the clock is low
void cycle() {
  dut->clk = 0;
  dut->eval();
  dut->clk = 1;
  dut->eval();
}

void show(const Operands& x, uint32_t expected, uint32_t got) {
  printf("cmul: %s mismatch y=(%d, %d) factor=(%d, %d) weighted=%d expected z=(%d, %d) got z=(%d, %d)\n",
         form, x.y_re, x.y_im, x.f_re, x.f_im, int(x.weighted),
         sign_extend(expected, 16), sign_extend(expected >> 16, 16),
         sign_extend(got, 16), sign_extend(got >> 16, 16));
}

// Drive a stream of cases and compare z against the case whose factor came latency cycles before
class Stream {
 public:
  explicit Stream(int latency) : latency_(latency), history_(latency + 1), count_(0), previous_{0, 0, 0, 0, false} {}

  void push(const Operands& x) {
    Case& slot = history_[count_ % history_.size()];
    slot.operands = x;
    slot.expected = product(x);
    drive(x, previous_, true);
    previous_ = x;
    cycle();
    count_++;
    if (count_ >= uint64_t(latency_)) {
      const Case& due = history_[(count_ - latency_) % history_.size()];
      uint32_t got = dut->z;
      checked++;
      if (got != due.expected) {
        if (mismatches < shown) show(due.operands, due.expected, got);
        mismatches++;
        if (in_butterfly_range(due.operands)) butterfly_mismatches++;
      }
    }
  }

  // Push zero operands so the last cases reach z
  void flush() {
    Operands zero = {0, 0, 0, 0, false};
    for (int k = 0; k < latency_; k++) push(zero);
  }

 private:
  int latency_;
  std::vector<Case> history_;
  uint64_t count_;
  Operands previous_;
};

Operands random_operands() {
  uint64_t bits = next_random();
  Operands x;
  x.y_re = sign_extend(uint32_t(bits), 17);
  x.y_im = sign_extend(uint32_t(bits >> 17), 17);
  x.f_re = sign_extend(uint32_t(bits >> 34), 12);
  x.f_im = sign_extend(uint32_t(bits >> 46), 12);
  x.weighted = (bits >> 58) & 1;
  return x;
}

void reset() {
  Operands idle = {0, 0, 0, 0, false};
  drive(idle, idle, false);
  dut->rst = 1;
  dut->scan_en = 0;
  for (int k = 0; k < 4; k++) cycle();
  dut->rst = 0;
  cycle();
}

// Find the latency at which z follows the inputs best
// Samples are kept to 13 bits so that a fault at the extremes does not hide the latency.
int measure_latency(int& matched, int cases) {
  std::vector<uint32_t> expected(cases);
  std::vector<uint32_t> got(cases + MAX_LATENCY);
  Operands previous = {0, 0, 0, 0, false};
  for (int t = 0; t < cases + MAX_LATENCY; t++) {
    Operands x = random_operands();
    x.y_re = sign_extend(uint32_t(x.y_re), 13);
    x.y_im = sign_extend(uint32_t(x.y_im), 13);
    if (t < cases) expected[t] = product(x);
    drive(x, previous, true);
    previous = x;
    cycle();
    got[t] = dut->z;
  }
  int best = 0;
  matched = 0;
  for (int latency = 1; latency <= MAX_LATENCY; latency++) {
    int count = 0;
    for (int t = 0; t < cases; t++) {
      if (got[t + latency - 1] == expected[t]) count++;
    }
    if (count > matched) {
      best = latency;
      matched = count;
    }
  }
  return best;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  form = argc > 1 ? argv[1] : "default";
  if (argc > 2) shown = strtoull(argv[2], nullptr, 10);
  dut = new Vfde_cmul;
  bool latency_failed = false;

  // Measure the latency
  reset();
  const int latency_cases = 64;
  int matched = 0;
  int latency = measure_latency(matched, latency_cases);
  if (latency == 0) {
    printf("cmul: %s latency: no latency from 1 to %d cycles gives any expected product, checking at %d\n",
           form, MAX_LATENCY, LATENCY);
    latency = LATENCY;
    latency_failed = true;
  } else if (latency != LATENCY) {
    printf("cmul: %s latency measured as %d cycles (%d of %d products), not %d; checking at %d\n", form, latency,
           matched, latency_cases, LATENCY, latency);
    latency_failed = true;
  } else {
    printf("cmul: %s latency measured as %d cycles (%d of %d products)\n", form, latency, matched,
           latency_cases);
  }
  fflush(stdout);

  // Check every extreme of the operands, both shifts
  const int32_t factor_corners[] = {-2048, -2047, -1, 0, 1, 2047};
  const int32_t sample_corners[] = {-65536, -65535, -32768, -1, 0, 1, 32768, 65535};
  std::vector<Operands> corners;
  for (int32_t y_re : sample_corners)
    for (int32_t y_im : sample_corners)
      for (int32_t f_re : factor_corners)
        for (int32_t f_im : factor_corners)
          for (int weighted = 0; weighted < 2; weighted++)
            corners.push_back({y_re, y_im, f_re, f_im, weighted != 0});
  Stream stream(latency);
  for (const Operands& x : corners) stream.push(x);
  stream.flush();
  printf("cmul: %s corners: %zu cases, %llu mismatches\n", form, corners.size(),
         (unsigned long long)mismatches);
  fflush(stdout);

  // Sweep every factor pair twice, with the shift alternating in opposite order each time
  std::vector<std::pair<int32_t, int32_t>> samples;
  for (int32_t y_re : sample_corners)
    for (int32_t y_im : sample_corners) samples.push_back({y_re, y_im});
  const size_t sample_cycle = 97;
  for (int sweep = 0; sweep < 2; sweep++) {
    for (uint32_t pair = 0; pair < FACTOR_PAIRS; pair++) {
      uint64_t n = uint64_t(sweep) * FACTOR_PAIRS + pair;
      size_t slot = n % sample_cycle;
      Operands x;
      if (slot < samples.size()) {
        x.y_re = samples[slot].first;
        x.y_im = samples[slot].second;
      } else {
        uint64_t bits = next_random();
        x.y_re = sign_extend(uint32_t(bits), 17);
        x.y_im = sign_extend(uint32_t(bits >> 17), 17);
      }
      x.f_re = sign_extend(pair, 12);
      x.f_im = sign_extend(pair >> 12, 12);
      x.weighted = ((pair & 1) ^ sweep) != 0;
      stream.push(x);
      if (((pair + 1) & (FACTOR_PAIRS / 4 - 1)) == 0) {
        printf("cmul: %s sweep %d of 2: %u of %u factor pairs, %llu mismatches so far\n", form, sweep + 1,
               pair + 1, FACTOR_PAIRS, (unsigned long long)mismatches);
        fflush(stdout);
      }
    }
  }
  stream.flush();

  // Judge the form
  if (mismatches > 0 || latency_failed) {
    printf("cmul: %s %llu mismatches have both sample parts within +-%d, the butterfly's output range\n", form,
           (unsigned long long)butterfly_mismatches, BUTTERFLY_LIMIT);
    printf("cmul: %s FAIL: %llu of %llu products wrong, latency %s\n", form, (unsigned long long)mismatches,
           (unsigned long long)checked, latency_failed ? "not 4 cycles" : "4 cycles");
  } else {
    printf("cmul: %s PASS: %llu products exact at latency 4 from the factor, 3 from the sample\n", form,
           (unsigned long long)checked);
  }
  dut->final();
  delete dut;
  return (mismatches > 0 || latency_failed) ? 1 : 0;
}
