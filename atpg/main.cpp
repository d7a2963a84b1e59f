// Stuck-at pattern generator for warminster_acq
#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <functional>
#include <iomanip>
#include <iostream>
#include <map>
#include <numeric>
#include <random>
#include <set>
#include <sstream>
#include <thread>

#include "generate.hpp"
#include "model.hpp"
#include "netlist.hpp"
#include "simulate.hpp"

using namespace atpg;

namespace {

enum Status : uint8_t { UNDECIDED, DT, DI, UU, TI, BL, RE, AU, ND, UNTESTABLE };
const char* const status_names[] = {"--", "DT", "DI", "UU", "TI", "BL", "RE", "AU", "ND", "--"};

struct Options {
  std::string netlist, chains, top = "warminster_acq", stil, faults, report;
  std::vector<std::string> liberty;
  uint64_t seed = 1;
  int threads = 8;
  int conflicts = 20000;
  int ci_patterns = 0;          // random patterns only, no fault list
  int random_batches = 48;
  std::vector<int> explain;
};

auto start_time = std::chrono::steady_clock::now();

double elapsed() {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - start_time).count();
}

void progress(const std::string& message) {
  std::cout << "acq_atpg: [" << std::fixed << std::setprecision(1) << elapsed() << " s] " << message << std::endl;
}

// Run work items on every thread
void parallel(int threads, size_t count, const std::function<void(int, size_t)>& work) {
  std::atomic<size_t> next{0};
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; t++)
    pool.emplace_back([&, t]() {
      for (;;) {
        size_t item = next.fetch_add(1);
        if (item >= count) return;
        work(t, item);
      }
    });
  for (auto& thread : pool) thread.join();
}

int find_root(std::vector<int>& parent, int x) {
  while (parent[x] != x) x = parent[x] = parent[parent[x]];
  return x;
}

class Generator {
 public:
  Generator(Model& model, const Options& options)
      : model_(model), options_(options), sim_(model), random_(options.seed) {
    for (int t = 0; t < options.threads; t++) workers_.emplace_back(new FaultWorker(model));
  }

  void build_faults();
  void classify_structure();
  void random_phase();
  void search_phase();
  void search_pass(const std::vector<int>& targets);
  void classify_untestable();
  void compact();
  void final_simulation();
  void write_stil(const std::string& path);
  void write_faults(const std::string& path);
  void write_report(const std::string& path);
  void ci_patterns(int count);
  void explain(int id);

 private:
  Pattern random_pattern(Frame frame);
  void fill(Pattern& pattern);
  std::vector<uint64_t> simulate(const std::vector<const Pattern*>& batch, const std::vector<int>& targets,
                                 bool inputs_zero, bool observe_outputs, Batch* good = nullptr);
  int grade(std::vector<Pattern>& candidates);
  int grade_batch(std::vector<Pattern>& candidates);
  int pin_net(const Fault& fault) const;
  std::string pin_name(const Fault& fault) const;
  std::vector<int> undecided() const;
  std::string frames_of_cause(int fault);

  Model& model_;
  const Options& options_;
  Simulator sim_;
  std::mt19937_64 random_;
  std::vector<std::unique_ptr<FaultWorker>> workers_;

  std::vector<Fault> faults_;          // every pin fault
  std::vector<int> representative_;    // per fault
  std::vector<int> classes_;           // representatives
  std::vector<int> members_;           // per representative
  std::vector<Status> status_;         // per fault, valid at representatives
  std::vector<std::string> cause_;
  std::vector<int> first_pattern_;
  std::vector<Pattern> patterns_;

  // Final responses
  std::vector<std::string> expected_load_;    // per pattern: L/H/X per chained flop
  std::vector<std::string> expected_output_;  // per pattern: per functional output
  int zero_input_detected_ = 0;
  int lost_ = 0;
  int search_calls_ = 0;
  double time_random_ = 0, time_search_ = 0, time_untestable_ = 0, time_final_ = 0;
  int random_patterns_ = 0, search_patterns_ = 0, patterns_before_compaction_ = 0;
};

int Generator::pin_net(const Fault& fault) const {
  const Instance& instance = model_.netlist.instances[fault.instance];
  int inputs = static_cast<int>(instance.type->inputs.size());
  return fault.pin < inputs ? instance.inputs[fault.pin] : instance.outputs[fault.pin - inputs];
}

std::string Generator::pin_name(const Fault& fault) const {
  const CellType& type = *model_.netlist.instances[fault.instance].type;
  int inputs = static_cast<int>(type.inputs.size());
  return fault.pin < inputs ? type.inputs[fault.pin] : type.outputs[fault.pin - inputs];
}

// Pin faults, collapsed by equivalence
void Generator::build_faults() {
  const auto& instances = model_.netlist.instances;
  std::vector<int> base(instances.size(), -1);
  for (size_t i = 0; i < instances.size(); i++) {
    const CellType& type = *instances[i].type;
    if (type.kind == CELL_MACRO) continue;
    base[i] = static_cast<int>(faults_.size());
    int pins = static_cast<int>(type.inputs.size() + type.outputs.size());
    for (int pin = 0; pin < pins; pin++)
      for (uint8_t stuck = 0; stuck < 2; stuck++) faults_.push_back({static_cast<int>(i), pin, stuck});
  }
  std::vector<int> parent(faults_.size());
  std::iota(parent.begin(), parent.end(), 0);
  auto join = [&](int a, int b) {
    a = find_root(parent, a);
    b = find_root(parent, b);
    if (a != b) parent[std::max(a, b)] = std::min(a, b);
  };

  // Gate inputs at a controlling value
  for (const Gate& gate : model_.gates) {
    int inputs = static_cast<int>(gate.inputs.size());
    uint64_t table = instances[gate.instance].type->table;
    int rows = 1 << inputs;
    for (int k = 0; k < inputs; k++)
      for (int value = 0; value < 2; value++) {
        int seen = -1;
        bool constant = true;
        for (int row = 0; row < rows && constant; row++) {
          if (((row >> k) & 1) != value) continue;
          int out = (table >> row) & 1;
          if (seen < 0) seen = out;
          else if (seen != out) constant = false;
        }
        if (constant && seen >= 0) join(base[gate.instance] + k * 2 + value, base[gate.instance] + inputs * 2 + seen);
      }
  }

  // Nets with one load
  std::vector<int> driver_fault(model_.nets, -1);
  for (size_t i = 0; i < instances.size(); i++) {
    if (base[i] < 0) continue;
    int inputs = static_cast<int>(instances[i].type->inputs.size());
    for (size_t o = 0; o < instances[i].outputs.size(); o++)
      if (instances[i].outputs[o] >= 0) driver_fault[instances[i].outputs[o]] = base[i] + (inputs + static_cast<int>(o)) * 2;
  }
  std::vector<int> load_count(model_.nets, 0), load_fault(model_.nets, -1);
  for (size_t i = 0; i < instances.size(); i++) {
    for (size_t k = 0; k < instances[i].inputs.size(); k++) {
      int net = instances[i].inputs[k];
      if (net < 0) continue;
      load_count[net]++;
      if (base[i] >= 0) load_fault[net] = base[i] + static_cast<int>(k) * 2;
      else load_fault[net] = -1;
    }
    for (const auto& [pin, coded] : instances[i].macro_pins)
      if (!(coded & 1)) {
        load_count[coded / 2]++;
        load_fault[coded / 2] = -1;
      }
  }
  for (const Port& port : model_.netlist.ports)
    if (port.output) load_count[port.net] += 2;
  for (int net = 0; net < model_.nets; net++)
    if (driver_fault[net] >= 0 && load_count[net] == 1 && load_fault[net] >= 0) {
      join(driver_fault[net], load_fault[net]);
      join(driver_fault[net] + 1, load_fault[net] + 1);
    }

  representative_.resize(faults_.size());
  members_.assign(faults_.size(), 0);
  for (size_t f = 0; f < faults_.size(); f++) {
    representative_[f] = find_root(parent, static_cast<int>(f));
    members_[representative_[f]]++;
    if (representative_[f] == static_cast<int>(f)) classes_.push_back(static_cast<int>(f));
  }
  status_.assign(faults_.size(), UNDECIDED);
  cause_.assign(faults_.size(), "-");
  first_pattern_.assign(faults_.size(), -1);
  progress(std::to_string(faults_.size()) + " pin faults, " + std::to_string(classes_.size()) +
           " after collapsing equivalent faults");
}

// Classes that follow from the structure
void Generator::classify_structure() {
  const auto& instances = model_.netlist.instances;

  // Nets that reach an observer
  std::vector<char> live(model_.nets, 0);
  std::vector<int> stack;
  for (int net = 0; net < model_.nets; net++)
    if (!model_.observers[net].empty()) {
      live[net] = 1;
      stack.push_back(net);
    }
  while (!stack.empty()) {
    int net = stack.back();
    stack.pop_back();
    int g = model_.driver_gate[net];
    if (g < 0) continue;
    for (int input : model_.gates[g].inputs)
      if (!live[input]) {
        live[input] = 1;
        stack.push_back(input);
      }
  }

  // Clock nets that reach a chained flop or a clock gate
  std::vector<char> clock_reach(model_.nets, 0);
  for (const Flop& flop : model_.flops)
    if (flop.chain >= 0) stack.push_back(flop.clock);
  for (const ClockGate& gate : model_.clock_gates) stack.push_back(gate.clock);
  while (!stack.empty()) {
    int net = stack.back();
    stack.pop_back();
    if (clock_reach[net]) continue;
    clock_reach[net] = 1;
    if (model_.driver_gate[net] >= 0) stack.push_back(model_.gates[model_.driver_gate[net]].inputs[0]);
    else if (model_.source[net] == SOURCE_CLOCK) stack.push_back(model_.clock_gates[model_.source_index[net]].clock);
  }

  std::vector<Status> label(faults_.size(), UNDECIDED);
  std::vector<int> kind(faults_.size(), 0);
  std::vector<char> sync_clock(faults_.size(), 0);
  for (size_t index = 0; index < faults_.size(); index++) {
    const Fault& fault = faults_[index];
    const Instance& instance = instances[fault.instance];
    const CellType& type = *instance.type;
    int inputs = static_cast<int>(type.inputs.size());
    bool output = fault.pin >= inputs;
    int net = pin_net(fault);
    Status& result = label[index];
    if (instance.name.rfind("spare_", 0) == 0 || net < 0) {
      result = UU;
      continue;
    }
    if (model_.tie_value[net] == fault.stuck) {
      result = TI;
      continue;
    }
    if (type.kind == CELL_COMB) {
      int out = instance.outputs[0];
      if (!live[out]) result = UU;
      else if (!output && model_.tie_value[out] >= 0) result = BL;
      else if (model_.clock_net[out]) {
        if (clock_reach[out]) result = DI, kind[index] = 1;
        else sync_clock[index] = 1;
      } else if (model_.scan_path_flop[out] == -2 ||
                 (model_.scan_path_flop[out] >= 0 && model_.scan_path_only[out]))
        result = DI, kind[index] = 2;
      else if (model_.scan_enable_net[out] && fault.stuck != model_.scan_enable_value[net])
        result = DI, kind[index] = 3;
    } else if (type.kind == CELL_FLOP) {
      const Flop& flop = model_.flops[model_.flop_of_instance[fault.instance]];
      if (flop.chain >= 0) {
        if (fault.pin == type.pin_clk) result = DI, kind[index] = 1;
        else if (fault.pin == type.pin_scd) result = DI, kind[index] = 2;
        else if (fault.pin == type.pin_sce && fault.stuck == 0) result = DI, kind[index] = 3;
        else if (output && model_.scan_path_only[net]) result = DI, kind[index] = 2;
      } else if (flop.sync && fault.pin == type.pin_clk) {
        sync_clock[index] = 1;
      }
    } else if (type.kind == CELL_GATE) {
      if (output || fault.pin == type.pin_clk) result = DI, kind[index] = 1;
      else if (fault.pin == type.pin_sce && fault.stuck == 0) result = DI, kind[index] = 3;
    }
  }

  // A class takes the strongest label of its members
  auto rank = [](Status s) { return s == UU ? 5 : s == TI ? 4 : s == BL ? 3 : s == DI ? 2 : 0; };
  std::vector<Status> class_label(faults_.size(), UNDECIDED);
  std::vector<char> class_sync_clock(faults_.size(), 0);
  for (size_t f = 0; f < faults_.size(); f++) {
    int r = representative_[f];
    if (rank(label[f]) > rank(class_label[r])) {
      class_label[r] = label[f];
      if (label[f] == DI) cause_[r] = kind[f] == 1 ? "clock" : kind[f] == 2 ? "scan data" : "scan enable";
    }
    if (sync_clock[f]) class_sync_clock[r] = 1;
  }
  std::map<Status, int> counts;
  for (int r : classes_) {
    status_[r] = class_label[r];
    if (class_sync_clock[r] && status_[r] == UNDECIDED) {
      status_[r] = AU;
      cause_[r] = "synchronizer";
    }
    counts[status_[r]]++;
  }
  progress("structure: " + std::to_string(counts[UU]) + " UU, " + std::to_string(counts[TI]) + " TI, " +
           std::to_string(counts[BL]) + " BL, " + std::to_string(counts[DI]) + " DI, " + std::to_string(counts[AU]) +
           " on synchronizer clocks, " + std::to_string(counts[UNDECIDED]) + " to test");
}

std::vector<int> Generator::undecided() const {
  std::vector<int> list;
  for (int r : classes_)
    if (status_[r] == UNDECIDED) list.push_back(r);
  return list;
}

Pattern Generator::random_pattern(Frame frame) {
  Pattern pattern;
  pattern.frame = frame;
  pattern.load.resize(model_.chain_flops.size());
  pattern.input.resize(model_.inputs.size());
  for (auto& bit : pattern.load) bit = random_() & 1;
  for (auto& bit : pattern.input) bit = random_() & 1;
  return pattern;
}

void Generator::fill(Pattern& pattern) {
  for (auto& bit : pattern.load)
    if (bit > 1) bit = random_() & 1;
  for (auto& bit : pattern.input)
    if (bit > 1) bit = random_() & 1;
}

// Detection masks of the targets over one batch
std::vector<uint64_t> Generator::simulate(const std::vector<const Pattern*>& batch, const std::vector<int>& targets,
                                          bool inputs_zero, bool observe_outputs, Batch* keep) {
  Batch local;
  Batch& good = keep ? *keep : local;
  sim_.load_batch(good, batch, inputs_zero, observe_outputs);
  std::vector<uint64_t> masks(targets.size(), 0);
  size_t chunk = 256;
  size_t chunks = (targets.size() + chunk - 1) / chunk;
  parallel(options_.threads, chunks, [&](int thread, size_t item) {
    size_t end = std::min(targets.size(), (item + 1) * chunk);
    for (size_t i = item * chunk; i < end; i++) masks[i] = workers_[thread]->detect(faults_[targets[i]], good);
  });
  return masks;
}

// Keep the candidates that first detect a fault, in order, 64 at a time
int Generator::grade(std::vector<Pattern>& candidates) {
  int found = 0;
  for (size_t start = 0; start < candidates.size(); start += 64) {
    std::vector<Pattern> part(candidates.begin() + start,
                              candidates.begin() + std::min(candidates.size(), start + 64));
    found += grade_batch(part);
  }
  return found;
}

int Generator::grade_batch(std::vector<Pattern>& candidates) {
  std::vector<int> targets = undecided();
  std::vector<const Pattern*> batch;
  for (auto& pattern : candidates) batch.push_back(&pattern);
  auto masks = simulate(batch, targets, false, true);
  uint64_t kept = 0;
  int found = 0;
  std::vector<int> slot_of(targets.size(), -1);
  for (size_t i = 0; i < targets.size(); i++)
    if (masks[i]) {
      int slot = __builtin_ctzll(masks[i]);
      kept |= 1ull << slot;
      slot_of[i] = slot;
      found++;
    }
  std::vector<int> number(candidates.size(), -1);
  for (size_t s = 0; s < candidates.size(); s++)
    if (kept >> s & 1) {
      number[s] = static_cast<int>(patterns_.size());
      patterns_.push_back(candidates[s]);
    }
  for (size_t i = 0; i < targets.size(); i++)
    if (slot_of[i] >= 0) {
      status_[targets[i]] = DT;
      first_pattern_[targets[i]] = number[slot_of[i]];
    }
  return found;
}

// Random patterns graded by fault simulation
void Generator::random_phase() {
  auto begin = elapsed();
  const Frame kinds[4] = {FRAME_CLK, FRAME_PCLK, FRAME_RST, FRAME_PRESET};
  int limits[4] = {options_.random_batches, 8, 4, 4};
  int stop_below[4] = {1000, 5, 5, 5};
  for (int k = 0; k < 4; k++) {
    for (int round = 0; round < limits[k]; round++) {
      std::vector<Pattern> candidates;
      for (int s = 0; s < 64; s++) candidates.push_back(random_pattern(kinds[k]));
      size_t before = patterns_.size();
      int found = grade(candidates);
      progress(std::string("random ") + frame_names[kinds[k]] + " batch " + std::to_string(round + 1) + ": " +
               std::to_string(found) + " detected, " + std::to_string(patterns_.size() - before) + " patterns kept, " +
               std::to_string(undecided().size()) + " left");
      if (found < stop_below[k]) break;
    }
  }
  random_patterns_ = static_cast<int>(patterns_.size());
  time_random_ = elapsed() - begin;
}

// Deterministic patterns for the faults left
void Generator::search_phase() {
  auto begin = elapsed();
  for (int pass = 1;; pass++) {
    std::vector<int> targets = undecided();
    if (targets.empty()) break;
    if (pass > 8) {
      for (int f : targets) status_[f] = ND;
      break;
    }
    progress("search pass " + std::to_string(pass) + ": " + std::to_string(targets.size()) + " faults");
    search_pass(targets);
  }
  search_patterns_ = static_cast<int>(patterns_.size()) - random_patterns_;
  time_search_ = elapsed() - begin;
}

void Generator::search_pass(const std::vector<int>& targets) {
  const Frame order[4] = {FRAME_CLK, FRAME_PCLK, FRAME_RST, FRAME_PRESET};
  size_t chunk = 8192;
  for (size_t start = 0; start < targets.size(); start += chunk) {
    std::vector<int> work;
    for (size_t i = start; i < std::min(targets.size(), start + chunk); i++)
      if (status_[targets[i]] == UNDECIDED) work.push_back(targets[i]);
    if (work.empty()) continue;
    std::vector<SearchResult> results(work.size());
    std::vector<Cube> cubes(work.size());
    parallel(options_.threads, work.size(), [&](int, size_t item) {
      bool aborted = false;
      for (Frame frame : order) {
        SearchResult result = search(model_, faults_[work[item]], frame, Relax{}, options_.conflicts, &cubes[item]);
        if (result == SEARCH_FOUND) {
          results[item] = SEARCH_FOUND;
          return;
        }
        if (result == SEARCH_ABORTED) aborted = true;
      }
      results[item] = aborted ? SEARCH_ABORTED : SEARCH_NONE;
    });
    search_calls_ += static_cast<int>(work.size());

    // Merge compatible cubes
    std::vector<Pattern> open[4];
    std::vector<int> targeted;
    for (size_t i = 0; i < work.size(); i++) {
      if (results[i] == SEARCH_NONE) {
        status_[work[i]] = UNTESTABLE;
        continue;
      }
      if (results[i] == SEARCH_ABORTED) {
        status_[work[i]] = ND;
        continue;
      }
      const Cube& cube = cubes[i];
      auto& list = open[cube.frame];
      bool placed = false;
      for (auto& pattern : list) {
        bool fits = true;
        for (auto [index, value] : cube.loads)
          if (pattern.load[index] != 2 && pattern.load[index] != value) fits = false;
        for (auto [index, value] : cube.inputs)
          if (pattern.input[index] != 2 && pattern.input[index] != value) fits = false;
        if (!fits) continue;
        for (auto [index, value] : cube.loads) pattern.load[index] = value;
        for (auto [index, value] : cube.inputs) pattern.input[index] = value;
        placed = true;
        break;
      }
      if (!placed && list.size() < 512) {
        Pattern pattern;
        pattern.frame = cube.frame;
        pattern.load.assign(model_.chain_flops.size(), 2);
        pattern.input.assign(model_.inputs.size(), 2);
        for (auto [index, value] : cube.loads) pattern.load[index] = value;
        for (auto [index, value] : cube.inputs) pattern.input[index] = value;
        list.push_back(pattern);
        placed = true;
      }
      if (placed) targeted.push_back(work[i]);
    }
    int found = 0;
    for (int k = 0; k < 4; k++) {
      if (open[k].empty()) continue;
      for (auto& pattern : open[k]) fill(pattern);
      found += grade(open[k]);
    }
    for (int f : targeted)
      if (status_[f] == UNDECIDED) lost_++;
    size_t left = 0;
    for (int f : targets)
      if (status_[f] == UNDECIDED) left++;
    progress("search " + std::to_string(std::min(targets.size(), start + chunk)) + "/" + std::to_string(targets.size()) +
             ": " + std::to_string(found) + " detected, " + std::to_string(patterns_.size()) + " patterns, " +
             std::to_string(left) + " left");
  }
}

// Redundant, or untestable only under the test protocol and why
void Generator::classify_untestable() {
  auto begin = elapsed();
  std::vector<int> work;
  for (int r : classes_)
    if (status_[r] == UNTESTABLE) work.push_back(r);
  progress(std::to_string(work.size()) + " faults without a test: redundancy and causes");
  std::vector<Status> result(work.size(), AU);
  std::vector<std::string> cause(work.size());
  const Frame frames[4] = {FRAME_CLK, FRAME_PCLK, FRAME_RST, FRAME_PRESET};
  parallel(options_.threads, work.size(), [&](int, size_t item) {
    const Fault& fault = faults_[work[item]];
    Relax cut;
    cut.cut = true;
    SearchResult free_search = search(model_, fault, FRAME_CLK, cut, options_.conflicts, nullptr);
    if (free_search == SEARCH_NONE) {
      result[item] = RE;
      return;
    }
    if (free_search == SEARCH_ABORTED) {
      result[item] = ND;
      return;
    }
    std::vector<std::pair<std::string, Relax>> tries(6);
    tries[0].first = "macro inputs";
    tries[0].second.macro_inputs = true;
    tries[1].first = "macro outputs";
    tries[1].second.macro_outputs = true;
    tries[2].first = "test_mode";
    tries[2].second.test_mode = true;
    tries[3].first = "reset";
    tries[3].second.resets = true;
    tries[4].first = "synchronizer";
    tries[4].second.syncs = true;
    tries[5].first = "scan_en";
    tries[5].second.scan_enable = true;
    for (auto& [name, relax] : tries)
      for (Frame frame : frames)
        if (search(model_, fault, frame, relax, options_.conflicts / 4, nullptr, 64) == SEARCH_FOUND) {
          cause[item] = name;
          return;
        }
    cause[item] = "several";
  });
  for (size_t i = 0; i < work.size(); i++) {
    status_[work[i]] = result[i];
    if (result[i] == AU) cause_[work[i]] = cause[i];
  }
  time_untestable_ = elapsed() - begin;
}

// Drop patterns that detect nothing new in reverse order
void Generator::compact() {
  patterns_before_compaction_ = static_cast<int>(patterns_.size());
  std::vector<int> targets;
  for (int r : classes_)
    if (status_[r] == DT) targets.push_back(r);
  std::vector<char> done(faults_.size(), 0), keep(patterns_.size(), 0);
  int end = static_cast<int>(patterns_.size());
  while (end > 0) {
    int begin = end - 1;
    while (begin > 0 && end - begin < 64 && patterns_[begin - 1].frame == patterns_[end - 1].frame) begin--;
    std::vector<const Pattern*> batch;
    for (int p = end - 1; p >= begin; p--) batch.push_back(&patterns_[p]);
    std::vector<int> open;
    for (int f : targets)
      if (!done[f]) open.push_back(f);
    auto masks = simulate(batch, open, false, true);
    for (size_t i = 0; i < open.size(); i++)
      if (masks[i]) {
        keep[end - 1 - __builtin_ctzll(masks[i])] = 1;
        done[open[i]] = 1;
      }
    end = begin;
  }
  std::vector<Pattern> kept;
  for (size_t p = 0; p < patterns_.size(); p++)
    if (keep[p]) kept.push_back(patterns_[p]);
  patterns_.swap(kept);
  progress("compaction: " + std::to_string(patterns_before_compaction_) + " patterns to " +
           std::to_string(patterns_.size()));
}

// Responses of the final set, first detections and the grading with inputs held at 0
void Generator::final_simulation() {
  auto begin = elapsed();
  std::vector<int> targets;
  for (int r : classes_)
    if (status_[r] == DT) {
      targets.push_back(r);
      status_[r] = UNDECIDED;
      first_pattern_[r] = -1;
    }
  expected_load_.assign(patterns_.size(), "");
  expected_output_.assign(patterns_.size(), "");
  auto rail_char = [](Rail value) { return value.one & 1 ? 'H' : value.zero & 1 ? 'L' : 'X'; };
  std::vector<char> zero_done(faults_.size(), 0);
  size_t start = 0;
  while (start < patterns_.size()) {
    size_t end = start + 1;
    while (end < patterns_.size() && end - start < 64 && patterns_[end].frame == patterns_[start].frame) end++;
    std::vector<const Pattern*> batch;
    for (size_t p = start; p < end; p++) batch.push_back(&patterns_[p]);
    std::vector<int> open;
    for (int f : targets)
      if (status_[f] == UNDECIDED) open.push_back(f);
    Batch good;
    auto masks = simulate(batch, open, false, true, &good);
    for (size_t i = 0; i < open.size(); i++)
      if (masks[i]) {
        status_[open[i]] = DT;
        first_pattern_[open[i]] = static_cast<int>(start) + __builtin_ctzll(masks[i]);
      }
    for (size_t p = start; p < end; p++) {
      int slot = static_cast<int>(p - start);
      std::string& load = expected_load_[p];
      load.resize(model_.chain_flops.size());
      for (size_t k = 0; k < model_.chain_flops.size(); k++) {
        Rail next = good.next[model_.chain_flops[k]];
        load[k] = rail_char(Rail{next.zero >> slot, next.one >> slot});
      }
      std::string& out = expected_output_[p];
      out.resize(model_.outputs.size());
      for (size_t o = 0; o < model_.outputs.size(); o++) {
        Rail value = good.values[model_.netlist.ports[model_.outputs[o]].net];
        out[o] = good.observe_outputs ? rail_char(Rail{value.zero >> slot, value.one >> slot}) : 'X';
      }
    }

    // Inputs held at 0 and outputs unobserved
    std::vector<int> zero_open;
    for (int f : targets)
      if (!zero_done[f]) zero_open.push_back(f);
    auto zero_masks = simulate(batch, zero_open, true, false);
    for (size_t i = 0; i < zero_open.size(); i++)
      if (zero_masks[i]) {
        zero_done[zero_open[i]] = 1;
        zero_input_detected_++;
      }
    start = end;
  }
  for (int f : targets)
    if (status_[f] == UNDECIDED) {
      status_[f] = ND;
      lost_++;
    }
  time_final_ = elapsed() - begin;
  progress("final simulation of " + std::to_string(patterns_.size()) + " patterns");
}

// Searches of one fault, for a reader of the report
void Generator::explain(int id) {
  int r = classes_.at(id);
  const Fault& fault = faults_[r];
  std::cout << "fault " << id << ": " << model_.netlist.instances[fault.instance].name << "/" << pin_name(fault)
            << " stuck at " << int(fault.stuck) << ", " << members_[r] << " equivalent pin faults, class "
            << status_names[status_[r]] << "\n";
  std::vector<std::pair<std::string, Relax>> tries(8);
  tries[0].first = "protocol";
  tries[1].first = "macro inputs";
  tries[1].second.macro_inputs = true;
  tries[2].first = "macro outputs";
  tries[2].second.macro_outputs = true;
  tries[3].first = "test_mode";
  tries[3].second.test_mode = true;
  tries[4].first = "reset";
  tries[4].second.resets = true;
  tries[5].first = "synchronizer";
  tries[5].second.syncs = true;
  tries[6].first = "scan_en";
  tries[6].second.scan_enable = true;
  tries[7].first = "free";
  tries[7].second.cut = true;
  const char* names[] = {"found", "none", "aborted"};
  for (auto& [name, relax] : tries)
    for (int frame = 0; frame < 4; frame++) {
      Cube cube;
      SearchResult result = search(model_, fault, static_cast<Frame>(frame), relax, options_.conflicts, &cube);
      std::cout << "  " << name << " " << frame_names[frame] << ": " << names[result];
      if (result == SEARCH_FOUND) std::cout << " (" << cube.loads.size() << " loads, " << cube.inputs.size() << " inputs)";
      std::cout << "\n";
      if (relax.cut) break;
    }
}

// Random patterns only, for the continuous integration
void Generator::ci_patterns(int count) {
  const Frame kinds[4] = {FRAME_CLK, FRAME_PCLK, FRAME_RST, FRAME_PRESET};
  for (int p = 0; p < count; p++) patterns_.push_back(random_pattern(kinds[p % 4]));
  status_.assign(0, UNDECIDED);
  final_simulation();
}

std::string chunked(const std::string& data) {
  std::string text;
  for (size_t i = 0; i < data.size(); i += 100) {
    text += "\n      ";
    text += data.substr(i, 100);
  }
  return text;
}

std::string quoted(const std::string& name) { return "\"" + name + "\""; }

// STIL pattern file
void Generator::write_stil(const std::string& path) {
  std::ofstream out(path);
  if (!out) fail("cannot write " + path);
  const auto& ports = model_.netlist.ports;
  const auto& chains = model_.chains;
  size_t longest = 0;
  for (const auto& chain : chains) longest = std::max(longest, chain.flops.size());

  out << "STIL 1.0;\n\nHeader {\n  Title \"warminster_acq stuck-at patterns\";\n  Source \"6_final.v md5 "
      << model_.netlist.md5 << "\";\n  Ann {* generated by acq_atpg, seed " << options_.seed << ", "
      << patterns_.size() << " patterns *}\n}\n\n";

  out << "Signals {\n";
  for (const Port& port : ports) {
    out << "  " << quoted(port.name) << (port.output ? " Out" : " In");
    bool scan_in = false, scan_out = false;
    for (int p : model_.scan_in_ports)
      if (ports[p].name == port.name) scan_in = true;
    for (int p : model_.scan_out_ports)
      if (ports[p].name == port.name) scan_out = true;
    out << (scan_in ? " { ScanIn; }" : scan_out ? " { ScanOut; }" : ";") << "\n";
  }
  out << "}\n\n";

  auto group = [&](const std::vector<int>& list) {
    std::string text;
    for (size_t i = 0; i < list.size(); i++) text += (i ? " + " : "") + quoted(ports[list[i]].name);
    return text;
  };
  std::vector<int> others;
  for (size_t p = 0; p < ports.size(); p++) {
    int index = static_cast<int>(p);
    if (ports[p].output) continue;
    if (index == model_.port_clk || index == model_.port_pclk) continue;
    others.push_back(index);
  }
  std::vector<int> all_outputs;
  for (size_t p = 0; p < ports.size(); p++)
    if (ports[p].output) all_outputs.push_back(static_cast<int>(p));
  out << "SignalGroups {\n";
  out << "  \"_pi\" = '" << group(model_.inputs) << "';\n";
  out << "  \"_po\" = '" << group(model_.outputs) << "';\n";
  out << "  \"_clocks\" = '" << group({model_.port_clk, model_.port_pclk}) << "';\n";
  out << "  \"_inputs\" = '" << group(others) << "';\n";
  out << "  \"_outputs\" = '" << group(all_outputs) << "';\n";
  out << "  \"_scan_in\" = '" << group(model_.scan_in_ports) << "';\n";
  for (size_t c = 0; c < chains.size(); c++) {
    out << "  \"si" << c << "\" = '" << quoted(ports[chains[c].scan_in].name) << "' { ScanIn " << chains[c].flops.size()
        << "; }\n";
    out << "  \"so" << c << "\" = '" << quoted(ports[chains[c].scan_out].name) << "' { ScanOut "
        << chains[c].flops.size() << "; }\n";
  }
  out << "}\n\n";

  out << "Timing {\n  WaveformTable \"_default_WFT_\" {\n    Period '40ns';\n    Waveforms {\n"
      << "      \"_inputs\" { 01 { '0ns' D/U; } }\n"
      << "      \"_clocks\" { 0P { '0ns' D; '20ns' D/U; '30ns' D; } }\n"
      << "      \"_outputs\" { LHX { '15ns' L/H/X; } }\n    }\n  }\n}\n\n";

  out << "ScanStructures {\n";
  for (size_t c = 0; c < chains.size(); c++) {
    out << "  ScanChain \"chain" << c << "\" {\n    ScanLength " << chains[c].flops.size() << ";\n    ScanIn "
        << quoted(ports[chains[c].scan_in].name) << ";\n    ScanOut " << quoted(ports[chains[c].scan_out].name)
        << ";\n    ScanMasterClock " << (chains[c].clock_domain == 0 ? "\"clk\"" : "\"pclk\"") << ";\n    ScanCells";
    for (int f : chains[c].flops) out << "\n      " << quoted(model_.netlist.instances[model_.flops[f].instance].name);
    out << ";\n  }\n";
  }
  out << "}\n\n";

  out << "PatternBurst \"_burst_\" {\n  PatList { \"_pattern_\"; }\n}\n\n";
  out << "PatternExec {\n  Timing;\n  PatternBurst \"_burst_\";\n}\n\n";

  std::string zeros_pi(model_.inputs.size(), '0');
  std::string xs_po(model_.outputs.size(), 'X');
  std::string zeros_scan(model_.scan_in_ports.size(), '0');
  out << "Procedures {\n";
  out << "  \"load_unload\" {\n    W \"_default_WFT_\";\n"
      << "    C { \"test_mode\" = 1; \"scan_en\" = 1; \"rst_n\" = 1; \"presetn\" = 1; \"_clocks\" = 00; \"_pi\" = "
      << zeros_pi << "; \"_po\" = " << xs_po << "; }\n    Shift { V {";
  for (size_t c = 0; c < chains.size(); c++) out << " \"si" << c << "\" = #;";
  for (size_t c = 0; c < chains.size(); c++) out << " \"so" << c << "\" = #;";
  out << " \"_clocks\" = PP; } }\n  }\n";
  for (int k = 0; k < 2; k++) {
    out << "  \"capture_" << frame_names[k] << "\" {\n    W \"_default_WFT_\";\n"
        << "    C { \"test_mode\" = 1; \"scan_en\" = 0; \"rst_n\" = 1; \"presetn\" = 1; \"_scan_in\" = " << zeros_scan
        << "; }\n    V { \"_pi\" = #; \"_po\" = #; \"_clocks\" = 00; }\n    V { \"_po\" = " << xs_po << "; \"_clocks\" = "
        << (k == 0 ? "P0" : "0P") << "; }\n  }\n";
  }
  for (int k = 2; k < 4; k++) {
    const char* pin = k == 2 ? "\"rst_n\"" : "\"presetn\"";
    out << "  \"reset_" << frame_names[k] << "\" {\n    W \"_default_WFT_\";\n"
        << "    C { \"test_mode\" = 1; \"scan_en\" = 0; \"rst_n\" = 1; \"presetn\" = 1; \"_clocks\" = 00; \"_scan_in\" = "
        << zeros_scan << "; }\n    V { \"_pi\" = #; \"_po\" = #; }\n    V { " << pin << " = 0; \"_po\" = " << xs_po
        << "; }\n    V { " << pin << " = 1; }\n  }\n";
  }
  out << "}\n\n";

  // Load and unload strings: the cell next to scan_out first
  auto load_string = [&](const Pattern& pattern, size_t c) {
    std::string data;
    const auto& flops = chains[c].flops;
    for (size_t i = flops.size(); i-- > 0;) data += pattern.load[model_.flop_load_index[flops[i]]] ? '1' : '0';
    return data;
  };
  auto unload_string = [&](const std::string& expected, size_t c) {
    std::string data;
    const auto& flops = chains[c].flops;
    for (size_t i = flops.size(); i-- > 0;) data += expected[model_.flop_load_index[flops[i]]];
    return data;
  };
  out << "Pattern \"_pattern_\" {\n  W \"_default_WFT_\";\n";
  Pattern chain_test;
  chain_test.load.resize(model_.chain_flops.size());
  std::string chain_expected(model_.chain_flops.size(), 'L');
  for (size_t c = 0; c < chains.size(); c++) {
    const auto& flops = chains[c].flops;
    for (size_t i = 0; i < flops.size(); i++) {
      int bit = ((flops.size() - 1 - i) >> 1) & 1;
      chain_test.load[model_.flop_load_index[flops[i]]] = static_cast<uint8_t>(bit);
      chain_expected[model_.flop_load_index[flops[i]]] = bit ? 'H' : 'L';
    }
  }
  out << "  \"chain_test\": Call \"load_unload\" {";
  for (size_t c = 0; c < chains.size(); c++) out << "\n    \"si" << c << "\" =" << chunked(load_string(chain_test, c)) << ";";
  out << "\n  }\n";
  const std::string* previous = &chain_expected;
  for (size_t p = 0; p < patterns_.size(); p++) {
    out << "  \"pattern " << p << "\": Call \"load_unload\" {";
    for (size_t c = 0; c < chains.size(); c++) out << "\n    \"so" << c << "\" =" << chunked(unload_string(*previous, c)) << ";";
    for (size_t c = 0; c < chains.size(); c++)
      out << "\n    \"si" << c << "\" =" << chunked(load_string(patterns_[p], c)) << ";";
    out << "\n  }\n";
    int frame = patterns_[p].frame;
    std::string inputs;
    for (uint8_t bit : patterns_[p].input) inputs += bit ? '1' : '0';
    out << "  Call \"" << (frame < 2 ? "capture_" : "reset_") << frame_names[frame] << "\" { \"_pi\" = " << inputs
        << "; \"_po\" = " << expected_output_[p] << "; }\n";
    previous = &expected_load_[p];
  }
  out << "  \"end\": Call \"load_unload\" {";
  for (size_t c = 0; c < chains.size(); c++) out << "\n    \"so" << c << "\" =" << chunked(unload_string(*previous, c)) << ";";
  out << "\n  }\n}\n";
  if (!out) fail("writing " + path + " failed");
  progress("wrote " + path);
}

void Generator::write_faults(const std::string& path) {
  std::ofstream out(path);
  if (!out) fail("cannot write " + path);
  out << "id\tinstance\tpin\tstuck\tclass\tcause\tunit\tpattern\tframe\n";
  for (size_t i = 0; i < classes_.size(); i++) {
    int r = classes_[i];
    const Fault& fault = faults_[r];
    out << i << '\t' << model_.netlist.instances[fault.instance].name << '\t' << pin_name(fault) << '\t'
        << int(fault.stuck) << '\t' << status_names[status_[r]] << '\t' << cause_[r] << '\t'
        << model_.units[fault.instance] << '\t';
    if (status_[r] == DT)
      out << first_pattern_[r] << '\t' << frame_names[patterns_[first_pattern_[r]].frame] << '\n';
    else
      out << "-\t-\n";
  }
  progress("wrote " + path);
}

std::string percent(double part, double whole) {
  std::ostringstream text;
  text << std::fixed << std::setprecision(2) << (whole > 0 ? 100.0 * part / whole : 0.0);
  return text.str();
}

// Coverage report
void Generator::write_report(const std::string& path) {
  std::ofstream out(path);
  if (!out) fail("cannot write " + path);
  std::map<Status, int> count;
  std::map<std::string, int> causes;
  struct UnitCount {
    int all = 0, detected = 0, excluded = 0, untestable = 0, undecided = 0, redundant = 0;
  };
  std::map<std::string, UnitCount> units;
  for (int r : classes_) {
    Status s = status_[r];
    count[s]++;
    if (s == AU) causes[cause_[r]]++;
    UnitCount& unit = units[model_.units[faults_[r].instance]];
    unit.all++;
    if (s == DT || s == DI) unit.detected++;
    if (s == UU || s == TI || s == BL || s == RE) unit.excluded++;
    if (s == RE) unit.redundant++;
    if (s == AU) unit.untestable++;
    if (s == ND) unit.undecided++;
  }
  int all = static_cast<int>(classes_.size());
  int excluded = count[UU] + count[TI] + count[BL] + count[RE];
  int testable = all - excluded;
  int detected = count[DT] + count[DI];
  int macro = causes["macro inputs"] + causes["macro outputs"];
  size_t longest = 0;
  for (const auto& chain : model_.chains) longest = std::max(longest, chain.flops.size());
  long capture_cycles = 0;
  for (const auto& pattern : patterns_) capture_cycles += pattern.frame < 2 ? 2 : 3;
  long cycles = static_cast<long>(longest) * (static_cast<long>(patterns_.size()) + 1) + capture_cycles;
  long chain_cycles = static_cast<long>(longest);

  out << "warminster_acq stuck-at coverage\n";
  out << "netlist md5 " << model_.netlist.md5 << ", seed " << options_.seed << ", " << options_.threads
      << " threads, conflict limit " << options_.conflicts << "\n\n";
  out << "Faults\n";
  out << "  pin faults                " << faults_.size() << "\n";
  out << "  collapsed faults (all)    " << all << "\n";
  for (Status s : {DT, DI, UU, TI, BL, RE, AU, ND})
    out << "  " << status_names[s] << "                        " << std::setw(7) << count[s] << "  "
        << percent(count[s], all) << "%\n";
  out << "\nCoverage\n";
  out << "  test coverage             " << percent(detected, testable) << "%  (DT + DI) / (all - UU - TI - BL - RE)\n";
  out << "  fault coverage            " << percent(detected, all) << "%  (DT + DI) / all\n";
  out << "  ceiling under the protocol " << percent(testable - count[AU], testable) << "%  (all but AU reached)\n";
  out << "  undecided                 " << percent(count[ND], all) << "% of all\n";
  out << "  behind the macros         " << macro << " faults, " << percent(macro, testable) << " points\n";
  out << "  gain if macro inputs were observed in test mode  " << causes["macro inputs"] << " faults, "
      << percent(causes["macro inputs"], testable) << " points\n";
  out << "  inputs held at 0, outputs unobserved  " << percent(zero_input_detected_ + count[DI], testable)
      << "% test coverage (" << zero_input_detected_ << " of the DT faults still detected)\n";
  std::map<std::string, int> chain_kinds;
  for (int r : classes_)
    if (status_[r] == DI) chain_kinds[cause_[r]]++;
  out << "\nDetected by the chain test (DI) by kind\n";
  for (const auto& [kind, n] : chain_kinds)
    out << "  " << std::left << std::setw(24) << kind << std::right << std::setw(7) << n << "\n";
  out << "\nUntestable under the protocol (AU) by cause\n";
  for (const auto& [cause, n] : causes)
    out << "  " << std::left << std::setw(24) << cause << std::right << std::setw(7) << n << "  "
        << percent(n, testable) << " points\n";
  out << "\nBy unit\n";
  out << "  unit                         all      DT+DI    AU     RE     ND   test coverage\n";
  for (const auto& [name, unit] : units)
    out << "  " << std::left << std::setw(24) << name << std::right << std::setw(9) << unit.all << std::setw(9)
        << unit.detected << std::setw(7) << unit.untestable << std::setw(7) << unit.redundant << std::setw(7)
        << unit.undecided << "   " << percent(unit.detected, unit.all - unit.excluded) << "%\n";
  std::map<int, int> frames;
  for (const auto& pattern : patterns_) frames[pattern.frame]++;
  out << "\nPatterns\n";
  out << "  patterns                  " << patterns_.size() << " (clk " << frames[0] << ", pclk " << frames[1]
      << ", rst_n " << frames[2] << ", presetn " << frames[3] << ")\n";
  out << "  random patterns kept      " << random_patterns_ << "\n";
  out << "  search patterns           " << search_patterns_ << "\n";
  out << "  before compaction         " << patterns_before_compaction_ << "\n";
  out << "  searches                  " << search_calls_ << "\n";
  out << "  longest chain             " << longest << "\n";
  out << "  tester cycles             " << cycles << " + chain test " << chain_cycles << "\n";
  out << "  tester time at 25 MHz     " << std::fixed << std::setprecision(3)
      << (cycles + chain_cycles) * 40e-9 * 1e3 << " ms\n";
  out << "  lost detections           " << lost_ << "\n";
  out << "\nRun time\n";
  out << "  random " << std::setprecision(1) << time_random_ << " s, search " << time_search_ << " s, untestable "
      << time_untestable_ << " s, final " << time_final_ << " s, total " << elapsed() << " s\n";
  progress("wrote " + path);
  progress("test coverage " + percent(detected, testable) + "%, fault coverage " + percent(detected, all) + "%, " +
           std::to_string(patterns_.size()) + " patterns");
}

void usage() {
  std::cerr << "usage: acq_atpg --netlist V --liberty LIB [--liberty LIB ...] --chains FILE --stil OUT "
               "[--faults TSV --report RPT] [--seed N] [--threads N] [--conflicts N] [--ci-patterns N]\n";
  std::exit(2);
}

}  // namespace

int main(int argc, char** argv) {
  Options options;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) usage();
      return argv[++i];
    };
    if (arg == "--netlist") options.netlist = value();
    else if (arg == "--liberty") options.liberty.push_back(value());
    else if (arg == "--chains") options.chains = value();
    else if (arg == "--top") options.top = value();
    else if (arg == "--stil") options.stil = value();
    else if (arg == "--faults") options.faults = value();
    else if (arg == "--report") options.report = value();
    else if (arg == "--seed") options.seed = std::stoull(value());
    else if (arg == "--threads") options.threads = std::stoi(value());
    else if (arg == "--conflicts") options.conflicts = std::stoi(value());
    else if (arg == "--ci-patterns") options.ci_patterns = std::stoi(value());
    else if (arg == "--random-batches") options.random_batches = std::stoi(value());
    else if (arg == "--explain") options.explain.push_back(std::stoi(value()));
    else usage();
  }
  if (options.netlist.empty() || options.liberty.empty() || options.chains.empty() || options.stil.empty()) usage();
  if (options.ci_patterns == 0 && (options.faults.empty() || options.report.empty())) usage();
  if (options.threads < 1) usage();

  Library library;
  for (const auto& path : options.liberty) library.read(path);
  Netlist netlist;
  netlist.read(options.netlist, library, options.top);
  progress("read " + std::to_string(netlist.instances.size()) + " cells and " + std::to_string(netlist.net_names.size()) +
           " nets");
  Model model(netlist);
  model.trace_chains(options.chains);
  model.derive_sync_states();
  model.check_resets();
  int syncs = 0, known = 0;
  for (const auto& flop : model.flops)
    if (flop.sync) {
      syncs++;
      if (flop.sync_value >= 0) known++;
    }
  std::ostringstream summary;
  summary << model.gates.size() << " gates in " << model.levels << " levels, " << model.chain_flops.size()
          << " chained flops in " << model.chains.size() << " chains, " << model.clock_gates.size() << " clock gates, "
          << syncs << " synchronizer flops (" << known << " known after shift)";
  progress(summary.str());

  Generator generator(model, options);
  if (options.ci_patterns > 0) {
    generator.ci_patterns(options.ci_patterns);
    generator.write_stil(options.stil);
    return 0;
  }
  generator.build_faults();
  generator.classify_structure();
  if (!options.explain.empty()) {
    for (int id : options.explain) generator.explain(id);
    return 0;
  }
  generator.random_phase();
  generator.search_phase();
  generator.classify_untestable();
  generator.compact();
  generator.final_simulation();
  generator.write_stil(options.stil);
  generator.write_faults(options.faults);
  generator.write_report(options.report);
  return 0;
}
