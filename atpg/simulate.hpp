// Good and faulty simulation of 64 patterns at a time
#pragma once

#include <cstdint>
#include <vector>

#include "model.hpp"

namespace atpg {

// A pattern: frame, load of every chained flop, functional inputs
struct Pattern {
  uint8_t frame = FRAME_CLK;
  std::vector<uint8_t> load;     // per chained flop: 0, 1, 2 = free
  std::vector<uint8_t> input;    // per functional input: 0, 1, 2 = free
};

// Pin fault
struct Fault {
  int instance;
  int pin;        // input index, or inputs.size() + output index
  uint8_t stuck;
};

struct Batch {
  Frame frame = FRAME_CLK;
  int count = 0;
  bool inputs_zero = false;     // functional inputs held at 0
  bool observe_outputs = true;
  std::vector<Rail> values;     // per net
  std::vector<Rail> next;       // per flop
  std::vector<Rail> enable;     // per clock gate
};

class Simulator {
 public:
  explicit Simulator(const Model& model) : model_(model) {}

  Rail evaluate_gate(const Gate& gate, const Rail* values) const;
  Rail evaluate_gate_forced(const Gate& gate, const Rail* values, int input, Rail forced) const;
  void evaluate(Rail* values) const;
  void set_shift_sources(Rail* values, const std::vector<Rail>& sync_state) const;
  void load_batch(Batch& batch, const std::vector<const Pattern*>& patterns, bool inputs_zero, bool observe_outputs) const;
  Rail gate_enable(int gate, const Rail* values) const;
  Rail flop_next(int flop, Frame frame, const Rail* values, const Rail* enables) const;
  bool domain_pulses(int domain, Frame frame) const {
    return (frame == FRAME_CLK && domain == 0) || (frame == FRAME_PCLK && domain == 1);
  }

 private:
  const Model& model_;
};

// Fault simulation, one worker per thread
class FaultWorker {
 public:
  FaultWorker(const Model& model);
  uint64_t detect(const Fault& fault, const Batch& batch);

 private:
  void set_faulty(int net, Rail value, const Batch& batch);
  Rail faulty_value(int net, const Batch& batch) const {
    return stamp_[net] == epoch_ ? faulty_[net] : batch.values[net];
  }

  const Model& model_;
  Simulator sim_;
  std::vector<Rail> faulty_;
  std::vector<uint32_t> stamp_;
  std::vector<uint32_t> gate_stamp_;
  std::vector<uint32_t> flop_stamp_;
  std::vector<uint32_t> clock_gate_stamp_;
  uint32_t epoch_ = 0;
  std::vector<std::vector<int>> queue_;
  std::vector<int> touched_flops_, touched_gates_, touched_outputs_;
};

}  // namespace atpg
