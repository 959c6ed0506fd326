// Scan shift harness
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vdut.h"
#include "verilated.h"

#ifdef SCAN_VCD
#include "verilated_vcd_c.h"
#endif

namespace {

// Times in ps. Every edge of the staggered phases sits on a 2.5 ns grid and
// the tester acts 1.25 ns before each edge, so nothing the tester drives
// changes together with a clock edge in this zero-delay model.
constexpr uint64_t kEdge = 2500;
constexpr uint64_t kLead = 1250;
constexpr uint64_t kCoreHalf = 555;

struct Chain {
  int index = 0;
  int length = 0;
  int inverted = 0;
  int row = 0;
  std::vector<uint8_t> loaded;
  std::vector<uint8_t> unloaded;
  bool last = false;
  long compared = 0;
  long mismatches = 0;
  long first_mismatch = -1;
  long stray = 0;
  std::string first_stray;
};

template <typename Word>
void put_bit(Word& port, int bit, bool value) {
  const Word mask = static_cast<Word>(Word{1} << bit);
  port = value ? static_cast<Word>(port | mask) : static_cast<Word>(port & ~mask);
}

template <std::size_t Words>
void put_bit(VlWide<Words>& port, int bit, bool value) {
  const EData mask = EData{1} << (bit % 32);
  EData& word = port[bit / 32];
  word = value ? (word | mask) : (word & ~mask);
}

template <typename Word>
bool get_bit(const Word& port, int bit) {
  return (port >> bit) & 1;
}

template <std::size_t Words>
bool get_bit(const VlWide<Words>& port, int bit) {
  return (port[bit / 32] >> (bit % 32)) & 1;
}

class Harness {
 public:
  Harness(VerilatedContext* context, std::vector<Chain> chains, long shifts)
      : dut_(new Vdut{context}), chains_(std::move(chains)), shifts_(shifts) {}

  void open_vcd(const std::string& path, long first_shift) {
#ifdef SCAN_VCD
    vcd_path_ = path;
    vcd_first_ = first_shift;
#else
    (void)path;
    (void)first_shift;
#endif
  }

  bool run() {
    if (!enter()) return false;
    for (long cycle = 0; cycle <= shifts_ + 2; ++cycle) {
      if (cycle % 256 == 0) {
        std::printf("harness: cycle %ld of %ld\n", cycle, shifts_ + 2);
        std::fflush(stdout);
      }
      for (int edge = 0; edge < 4; ++edge) {
        if (cycle == 0 && edge == 0) continue;
        act(cycle, edge);
        if (!clock(cycle, edge)) return false;
      }
    }
    return true;
  }

  bool report() {
    bool pass = protocol_error_.empty();

    // Show the old contents unloaded ahead of the load, which differ between initial states
    long ones = 0;
    long bits = 0;
    uint64_t digest = 1469598103934665603ULL;
    for (const Chain& chain : chains_) {
      for (long shift = 1; shift < chain.length && shift <= shifts_; ++shift) {
        ones += chain.unloaded[shift];
        ++bits;
        digest = (digest ^ chain.unloaded[shift]) * 1099511628211ULL;
      }
    }
    std::printf("harness: %ld of %ld bits unloaded ahead of the load are ones, digest %016llx\n", ones, bits,
                static_cast<unsigned long long>(digest));
    for (Chain& chain : chains_) {
      for (long shift = chain.length; shift <= shifts_; ++shift) {
        const bool expected = chain.loaded[shift - chain.length + 1] ^ chain.inverted;
        ++chain.compared;
        if (chain.unloaded[shift] != expected) {
          ++chain.mismatches;
          if (chain.first_mismatch < 0) chain.first_mismatch = shift;
        }
      }
      const bool good = chain.compared > 0 && chain.mismatches == 0 && chain.stray == 0;
      pass = pass && good;
      std::printf("chain %d length %d row %d compared %ld mismatches %ld first %ld stray %ld%s%s %s\n",
                  chain.index, chain.length, chain.row, chain.compared, chain.mismatches,
                  chain.first_mismatch, chain.stray, chain.first_stray.empty() ? "" : " at ",
                  chain.first_stray.c_str(), good ? "PASS" : "FAIL");
    }
    if (!protocol_error_.empty()) std::printf("FAIL protocol: %s\n", protocol_error_.c_str());
    std::printf("harness: %s\n", pass ? "PASS" : "FAIL");
    return pass;
  }

 private:
  void settle() {
    dut_->eval();
#ifdef SCAN_VCD
    if (vcd_) vcd_->dump(time_);
#endif
  }

  // A shift cycle pulses every row once. The top samples scan_en at the
  // start of cycles 1 to S, so cycles 2 to S+1 shift and S+2 drains.
  bool shifting(long cycle) const { return cycle >= 2 && cycle <= shifts_ + 1; }

#ifdef SCAN_TOP
  // Reset the test clock controller on clk_core, then enter test mode and
  // wait for the first rise of scan_slot, which starts shift cycle 0
  bool enter() {
    dut_->test_mode = 0;
    dut_->rst_n = 0;
    dut_->scan_en = 0;
    dut_->scan_clk = 0;
    dut_->clk_core = 0;
    settle();
    for (int cycle = 0; cycle < 8; ++cycle) {
      time_ += kCoreHalf;
      dut_->clk_core = 1;
      settle();
      time_ += kCoreHalf;
      dut_->clk_core = 0;
      settle();
    }
    time_ += kEdge;
    dut_->test_mode = 1;
    settle();
    for (int edge = 0; edge < 16; ++edge) {
      time_ += kEdge;
      dut_->scan_clk = !dut_->scan_clk;
      const bool slot = dut_->scan_slot;
      settle();
      if (dut_->scan_clk && !slot && dut_->scan_slot) {
        start_ = time_;
        std::printf("harness: scan_slot rose %d scan_clk edges after test_mode\n", edge + 1);
        for (Chain& chain : chains_) chain.last = get_bit(dut_->scan_out, chain.index);
        return true;
      }
    }
    protocol_error_ = "scan_slot never rose after test_mode";
    std::printf("FAIL protocol: %s\n", protocol_error_.c_str());
    return false;
  }

  void drive_enable(long cycle) { dut_->scan_en = cycle >= 1 && cycle <= shifts_; }

  bool drive_clock(long cycle, int edge) {
    (void)cycle;
    dut_->scan_clk = edge % 2 == 0;
    return true;
  }

  bool check_slot(long cycle, int edge) {
    if (edge % 2 == 1) return true;
    const bool expected = edge == 0;
    if (dut_->scan_slot != expected && protocol_error_.empty()) {
      std::ostringstream text;
      text << "scan_slot " << int(dut_->scan_slot) << " after edge " << edge << " of cycle " << cycle;
      protocol_error_ = text.str();
    }
    return protocol_error_.empty();
  }
#else
  // The tile alone gets its shift phase on clk with scan_en held high
  bool enter() {
    dut_->rst_n = 1;
    dut_->scan_en = 1;
    dut_->clk = 0;
    settle();
    start_ = time_;
    for (Chain& chain : chains_) chain.last = get_bit(dut_->scan_out, chain.index);
    return true;
  }

  void drive_enable(long cycle) { (void)cycle; }

  bool drive_clock(long cycle, int edge) {
    if (edge == 0 && shifting(cycle)) dut_->clk = 1;
    if (edge == 2) dut_->clk = 0;
    return true;
  }

  bool check_slot(long cycle, int edge) {
    (void)cycle;
    (void)edge;
    return true;
  }
#endif

  uint64_t edge_time(long cycle, int edge) const { return start_ + (cycle * 4 + edge) * kEdge; }

  // Record the shifts that follow a full load
  void switch_vcd(long cycle) {
#ifdef SCAN_VCD
    if (!vcd_path_.empty() && !vcd_ && cycle == vcd_first_ + 2) {
      vcd_ = std::make_unique<VerilatedVcdC>();
      dut_->trace(vcd_.get(), 99);
      vcd_->set_time_unit("1ps");
      vcd_->set_time_resolution("1ps");
      vcd_->open(vcd_path_.c_str());
      std::printf("harness: VCD from shift %ld into %s\n", vcd_first_ + 1, vcd_path_.c_str());
    }
    if (vcd_ && cycle == shifts_ + 2) {
      vcd_->dump(time_);
      vcd_->close();
      vcd_.reset();
      std::printf("harness: VCD closed after shift %ld\n", shifts_);
    }
#else
    (void)cycle;
#endif
  }

  // Strobe and drive the chains of one row ahead of its edge
  void act(long cycle, int edge) {
    time_ = edge_time(cycle, edge) - kLead;
    if (edge == 0) {
      switch_vcd(cycle);
      drive_enable(cycle);
    }
    for (Chain& chain : chains_) {
      if (chain.row != edge) continue;
      const long done = cycle - 2;
      const long next = cycle - 1;
      if (done >= 1 && done <= shifts_) chain.unloaded[done] = get_bit(dut_->scan_out, chain.index);
      if (next >= 1 && next <= shifts_) put_bit(dut_->scan_in, chain.index, chain.loaded[next]);
    }
    settle();
  }

  // Step the clock and check that only the row of this edge moved
  bool clock(long cycle, int edge) {
    time_ = edge_time(cycle, edge);
    drive_clock(cycle, edge);
    settle();
    if (!check_slot(cycle, edge)) return false;
    for (Chain& chain : chains_) {
      const bool now = get_bit(dut_->scan_out, chain.index);
      if (now == chain.last) continue;
      chain.last = now;
      if (cycle >= 1 && !(shifting(cycle) && edge == chain.row)) {
        if (chain.stray == 0) {
          std::ostringstream text;
          text << "cycle " << cycle << " edge " << edge;
          chain.first_stray = text.str();
        }
        ++chain.stray;
      }
    }
    return true;
  }

  std::unique_ptr<Vdut> dut_;
  std::vector<Chain> chains_;
  long shifts_;
  uint64_t time_ = 0;
  uint64_t start_ = 0;
  std::string protocol_error_;
#ifdef SCAN_VCD
  std::string vcd_path_;
  long vcd_first_ = 0;
  std::unique_ptr<VerilatedVcdC> vcd_;
#endif
};

std::vector<Chain> read_chains(const std::string& path) {
  std::vector<Chain> chains;
  std::ifstream stream(path);
  std::string line;
  while (std::getline(stream, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::istringstream fields(line);
    Chain chain;
    if (!(fields >> chain.index >> chain.length >> chain.inverted >> chain.row)) {
      std::printf("FAIL harness: unreadable chain line '%s'\n", line.c_str());
      std::exit(2);
    }
    chains.push_back(chain);
  }
  return chains;
}

}  // namespace

int main(int argc, char** argv) {
  std::string chain_file;
  std::string init = "random";
  std::string vcd_path;
  long seed = 1;
  long shifts = 0;
  long vcd_shifts = 0;
  for (int arg = 1; arg < argc; ++arg) {
    const std::string name = argv[arg];
    const char* value = arg + 1 < argc ? argv[arg + 1] : "";
    if (name == "--chains") chain_file = value, ++arg;
    else if (name == "--init") init = value, ++arg;
    else if (name == "--seed") seed = std::atol(value), ++arg;
    else if (name == "--shifts") shifts = std::atol(value), ++arg;
    else if (name == "--vcd") vcd_path = value, ++arg;
    else if (name == "--vcd-shifts") vcd_shifts = std::atol(value), ++arg;
  }

  std::vector<Chain> chains = read_chains(chain_file);
  if (chains.empty()) {
    std::printf("FAIL harness: no chains in '%s'\n", chain_file.c_str());
    return 2;
  }
  int longest = 0;
  for (const Chain& chain : chains) longest = std::max(longest, chain.length);
  if (shifts == 0) shifts = 2L * longest + 8;
  if (!vcd_path.empty()) shifts = longest + vcd_shifts;

  // Fill the load data from the seed, identical for every initial state
  std::mt19937_64 random(seed);
  for (Chain& chain : chains) {
    chain.loaded.assign(shifts + 1, 0);
    chain.unloaded.assign(shifts + 1, 0);
    for (long shift = 1; shift <= shifts; ++shift) chain.loaded[shift] = random() & 1;
  }

  // Pick the initial state of every register and latch
  auto context = std::make_unique<VerilatedContext>();
  if (init == "zeros") context->randReset(0);
  else if (init == "ones") context->randReset(1);
  else context->randReset(2);
  context->randSeed(static_cast<int>(seed));
  if (!vcd_path.empty()) context->traceEverOn(true);
  std::printf("harness: %zu chains, longest %d, %ld shifts, initial state %s\n", chains.size(), longest,
              shifts, init.c_str());

  Harness harness(context.get(), std::move(chains), shifts);
  if (!vcd_path.empty()) harness.open_vcd(vcd_path, longest);
  const bool ran = harness.run();
  const bool pass = harness.report() && ran;
  return pass ? 0 : 1;
}
