// Good and faulty simulation
#include "simulate.hpp"

#include <algorithm>

namespace atpg {

Rail Simulator::evaluate_gate(const Gate& gate, const Rail* values) const {
  Rail stack[16];
  int top = 0;
  for (const Op& op : *gate.function) {
    switch (op.kind) {
      case OP_IN: stack[top++] = values[gate.inputs[op.input]]; break;
      case OP_ZERO: stack[top++] = rail_constant(0); break;
      case OP_ONE: stack[top++] = rail_constant(1); break;
      case OP_NOT: stack[top - 1] = rail_not(stack[top - 1]); break;
      case OP_AND: top--; stack[top - 1] = rail_and(stack[top - 1], stack[top]); break;
      case OP_OR: top--; stack[top - 1] = rail_or(stack[top - 1], stack[top]); break;
      case OP_XOR: top--; stack[top - 1] = rail_xor(stack[top - 1], stack[top]); break;
    }
  }
  return stack[0];
}

Rail Simulator::evaluate_gate_forced(const Gate& gate, const Rail* values, int input, Rail forced) const {
  Rail stack[16];
  int top = 0;
  for (const Op& op : *gate.function) {
    switch (op.kind) {
      case OP_IN: stack[top++] = op.input == input ? forced : values[gate.inputs[op.input]]; break;
      case OP_ZERO: stack[top++] = rail_constant(0); break;
      case OP_ONE: stack[top++] = rail_constant(1); break;
      case OP_NOT: stack[top - 1] = rail_not(stack[top - 1]); break;
      case OP_AND: top--; stack[top - 1] = rail_and(stack[top - 1], stack[top]); break;
      case OP_OR: top--; stack[top - 1] = rail_or(stack[top - 1], stack[top]); break;
      case OP_XOR: top--; stack[top - 1] = rail_xor(stack[top - 1], stack[top]); break;
    }
  }
  return stack[0];
}

void Simulator::evaluate(Rail* values) const {
  for (const Gate& gate : model_.gates) values[gate.output] = evaluate_gate(gate, values);
}

// Sources while shifting: chained flops unknown
void Simulator::set_shift_sources(Rail* values, const std::vector<Rail>& sync_state) const {
  for (int net = 0; net < model_.nets; net++) values[net] = Rail{};
  const auto& ports = model_.netlist.ports;
  for (int input : model_.inputs) values[ports[input].net] = rail_constant(0);
  values[ports[model_.port_test].net] = rail_constant(1);
  values[ports[model_.port_scan_en].net] = rail_constant(1);
  values[ports[model_.port_rst].net] = rail_constant(1);
  values[ports[model_.port_preset].net] = rail_constant(1);
  values[ports[model_.port_clk].net] = rail_constant(0);
  values[ports[model_.port_pclk].net] = rail_constant(0);
  for (const auto& gate : model_.clock_gates) values[gate.output] = rail_constant(0);
  for (size_t f = 0; f < model_.flops.size(); f++)
    if (model_.flops[f].sync) values[model_.flops[f].q] = sync_state[f];
}

// Sources of a capture frame
void Simulator::load_batch(Batch& batch, const std::vector<const Pattern*>& patterns, bool inputs_zero,
                           bool observe_outputs) const {
  batch.count = static_cast<int>(patterns.size());
  batch.frame = static_cast<Frame>(patterns[0]->frame);
  batch.inputs_zero = inputs_zero;
  batch.observe_outputs = observe_outputs && (batch.frame == FRAME_CLK || batch.frame == FRAME_PCLK);
  batch.values.assign(model_.nets, Rail{});
  Rail* values = batch.values.data();
  const auto& ports = model_.netlist.ports;
  values[ports[model_.port_test].net] = rail_constant(1);
  values[ports[model_.port_scan_en].net] = rail_constant(0);
  values[ports[model_.port_rst].net] = rail_constant(batch.frame == FRAME_RST ? 0 : 1);
  values[ports[model_.port_preset].net] = rail_constant(batch.frame == FRAME_PRESET ? 0 : 1);
  values[ports[model_.port_clk].net] = rail_constant(0);
  values[ports[model_.port_pclk].net] = rail_constant(0);
  for (int port : model_.scan_in_ports) values[ports[port].net] = rail_constant(0);
  for (const auto& gate : model_.clock_gates) values[gate.output] = rail_constant(0);
  uint64_t used = batch.count == 64 ? ~0ull : ((1ull << batch.count) - 1);
  for (size_t i = 0; i < model_.inputs.size(); i++) {
    uint64_t ones = 0;
    if (!inputs_zero)
      for (int s = 0; s < batch.count; s++)
        if (patterns[s]->input[i] == 1) ones |= 1ull << s;
    values[ports[model_.inputs[i]].net] = Rail{~ones & used, ones};
  }
  for (size_t k = 0; k < model_.chain_flops.size(); k++) {
    uint64_t ones = 0;
    for (int s = 0; s < batch.count; s++)
      if (patterns[s]->load[k] == 1) ones |= 1ull << s;
    values[model_.flops[model_.chain_flops[k]].q] = Rail{~ones & used, ones};
  }
  for (const auto& flop : model_.flops)
    if (flop.sync && flop.sync_value >= 0) values[flop.q] = rail_constant(flop.sync_value);
  evaluate(values);
  batch.enable.resize(model_.clock_gates.size());
  for (size_t g = 0; g < model_.clock_gates.size(); g++) batch.enable[g] = gate_enable(static_cast<int>(g), values);
  batch.next.assign(model_.flops.size(), Rail{});
  for (int f : model_.chain_flops) batch.next[f] = flop_next(f, batch.frame, values, batch.enable.data());
}

Rail Simulator::gate_enable(int gate, const Rail* values) const {
  const ClockGate& g = model_.clock_gates[gate];
  return rail_or(values[g.enable], values[g.test]);
}

// Next state: reset, else the clock gates' enable picks the scan multiplexer or the held state
Rail Simulator::flop_next(int index, Frame frame, const Rail* values, const Rail* enables) const {
  const Flop& flop = model_.flops[index];
  Rail state = values[flop.q];
  Rail held = state;
  if (domain_pulses(flop.domain, frame)) {
    Rail enable = rail_constant(1);
    for (int g : flop.gates) enable = rail_and(enable, enables[g]);
    Rail data = flop.sce >= 0 ? rail_mux(values[flop.sce], values[flop.scd], values[flop.d]) : values[flop.d];
    held = rail_mux(enable, data, state);
  }
  return flop.reset >= 0 ? rail_and(values[flop.reset], held) : held;
}

FaultWorker::FaultWorker(const Model& model) : model_(model), sim_(model) {
  faulty_.resize(model.nets);
  stamp_.assign(model.nets, 0);
  gate_stamp_.assign(model.gates.size(), 0);
  flop_stamp_.assign(model.flops.size(), 0);
  clock_gate_stamp_.assign(model.clock_gates.size(), 0);
  queue_.resize(model.levels + 1);
}

void FaultWorker::set_faulty(int net, Rail value, const Batch& batch) {
  stamp_[net] = epoch_;
  faulty_[net] = value;
  for (auto [g, k] : model_.fanout[net]) {
    if (gate_stamp_[g] == epoch_) continue;
    gate_stamp_[g] = epoch_;
    queue_[model_.gates[g].level].push_back(g);
  }
  for (const Observer& o : model_.observers[net]) {
    if (o.kind == OBS_FLOP && o.role < 4) {
      if (flop_stamp_[o.index] != epoch_) {
        flop_stamp_[o.index] = epoch_;
        touched_flops_.push_back(o.index);
      }
    } else if (o.kind == OBS_GATE && o.role < 2) {
      if (clock_gate_stamp_[o.index] != epoch_) {
        clock_gate_stamp_[o.index] = epoch_;
        touched_gates_.push_back(o.index);
      }
    } else if (o.kind == OBS_OUTPUT && o.role == 1 && batch.observe_outputs) {
      touched_outputs_.push_back(net);
    }
  }
}

uint64_t FaultWorker::detect(const Fault& fault, const Batch& batch) {
  epoch_++;
  touched_flops_.clear();
  touched_gates_.clear();
  touched_outputs_.clear();
  const Instance& instance = model_.netlist.instances[fault.instance];
  const CellType& type = *instance.type;
  Rail stuck = rail_constant(fault.stuck);
  uint64_t used = batch.count == 64 ? ~0ull : ((1ull << batch.count) - 1);
  int inputs = static_cast<int>(type.inputs.size());
  bool output = fault.pin >= inputs;
  std::vector<int> unknown_syncs;
  int site = -1;
  Rail site_value;
  int forced_flop = -1, forced_role = -1;
  int forced_gate = -1, forced_gate_role = -1;

  if (type.kind == CELL_COMB) {
    const Gate& gate = model_.gates[model_.gate_of_instance[fault.instance]];
    site = gate.output;
    site_value = output ? stuck : sim_.evaluate_gate_forced(gate, batch.values.data(), fault.pin, stuck);
  } else if (type.kind == CELL_FLOP) {
    int f = model_.flop_of_instance[fault.instance];
    const Flop& flop = model_.flops[f];
    if (flop.spare) return 0;
    if (flop.sync) {
      if (output) {
        site = flop.q;
        site_value = stuck;
      } else {
        unknown_syncs.push_back(f);
      }
    } else if (output) {
      // A stuck output is shifted through on unload, so only its own cell shows it
      return rail_differs(batch.next[f], stuck) & used;
    } else {
      if (fault.pin == type.pin_clk) return 0;
      forced_flop = f;
      forced_role = fault.pin == type.pin_d ? 0 : fault.pin == type.pin_scd ? 1 : fault.pin == type.pin_sce ? 2 : 3;
    }
  } else if (type.kind == CELL_GATE) {
    if (output || fault.pin == type.pin_clk) return 0;
    forced_gate = model_.clock_gate_of_instance[fault.instance];
    forced_gate_role = fault.pin == type.pin_gate ? 0 : 1;
  } else {
    return 0;
  }

  // A stuck net on a shift path shows only in the cell that shifts through it
  if (site >= 0 && model_.scan_path_flop[site] >= 0) {
    if (site_value.zero != ~0ull && site_value.one != ~0ull) return 0;
    Rail seen = model_.scan_path_parity[site] ? rail_not(site_value) : site_value;
    return rail_differs(batch.next[model_.scan_path_flop[site]], seen) & used;
  }
  if (site >= 0 && model_.scan_path_flop[site] == -2) return 0;

  // Synchronizers whose shifted state the fault can change become unknown
  if (site >= 0)
    for (int f : model_.sync_cone[site]) unknown_syncs.push_back(f);
  for (size_t i = 0; i < unknown_syncs.size(); i++)
    for (int f : model_.sync_cone[model_.flops[unknown_syncs[i]].q])
      if (std::find(unknown_syncs.begin(), unknown_syncs.end(), f) == unknown_syncs.end()) unknown_syncs.push_back(f);

  // Start the fault
  if (site >= 0) {
    Rail good = batch.values[site];
    if (good.zero != site_value.zero || good.one != site_value.one) set_faulty(site, site_value, batch);
  }
  for (int f : unknown_syncs) {
    int q = model_.flops[f].q;
    if (batch.values[q].zero | batch.values[q].one) set_faulty(q, Rail{}, batch);
  }
  if (forced_flop >= 0 && flop_stamp_[forced_flop] != epoch_) {
    flop_stamp_[forced_flop] = epoch_;
    touched_flops_.push_back(forced_flop);
  }
  if (forced_gate >= 0 && clock_gate_stamp_[forced_gate] != epoch_) {
    clock_gate_stamp_[forced_gate] = epoch_;
    touched_gates_.push_back(forced_gate);
  }

  // Propagate level by level
  for (int level = 0; level <= model_.levels; level++) {
    auto& pending = queue_[level];
    for (size_t i = 0; i < pending.size(); i++) {
      const Gate& gate = model_.gates[pending[i]];
      Rail stack[16];
      int top = 0;
      for (const Op& op : *gate.function) {
        switch (op.kind) {
          case OP_IN: stack[top++] = faulty_value(gate.inputs[op.input], batch); break;
          case OP_ZERO: stack[top++] = rail_constant(0); break;
          case OP_ONE: stack[top++] = rail_constant(1); break;
          case OP_NOT: stack[top - 1] = rail_not(stack[top - 1]); break;
          case OP_AND: top--; stack[top - 1] = rail_and(stack[top - 1], stack[top]); break;
          case OP_OR: top--; stack[top - 1] = rail_or(stack[top - 1], stack[top]); break;
          case OP_XOR: top--; stack[top - 1] = rail_xor(stack[top - 1], stack[top]); break;
        }
      }
      Rail result = stack[0];
      Rail good = batch.values[gate.output];
      if (result.zero != good.zero || result.one != good.one) set_faulty(gate.output, result, batch);
    }
    pending.clear();
  }

  // Clock gates
  std::vector<std::pair<int, Rail>> enables;
  for (int g : touched_gates_) {
    const ClockGate& gate = model_.clock_gates[g];
    Rail enable_pin = faulty_value(gate.enable, batch);
    Rail test_pin = faulty_value(gate.test, batch);
    if (g == forced_gate) (forced_gate_role == 0 ? enable_pin : test_pin) = stuck;
    Rail enable = rail_or(enable_pin, test_pin);
    enables.emplace_back(g, enable);
    for (int f : gate.flops)
      if (flop_stamp_[f] != epoch_) {
        flop_stamp_[f] = epoch_;
        touched_flops_.push_back(f);
      }
  }

  // Captured states and outputs
  uint64_t found = 0;
  for (int f : touched_flops_) {
    const Flop& flop = model_.flops[f];
    if (flop.chain < 0) continue;
    Rail state = faulty_value(flop.q, batch);
    Rail held = state;
    if (sim_.domain_pulses(flop.domain, batch.frame)) {
      Rail enable = rail_constant(1);
      for (int g : flop.gates) {
        Rail e = batch.enable[g];
        for (auto& [index, value] : enables)
          if (index == g) e = value;
        enable = rail_and(enable, e);
      }
      Rail d = faulty_value(flop.d, batch);
      Rail scd = flop.scd >= 0 ? faulty_value(flop.scd, batch) : Rail{};
      Rail sce = flop.sce >= 0 ? faulty_value(flop.sce, batch) : Rail{};
      if (f == forced_flop) {
        if (forced_role == 0) d = stuck;
        if (forced_role == 1) scd = stuck;
        if (forced_role == 2) sce = stuck;
      }
      Rail data = flop.sce >= 0 ? rail_mux(sce, scd, d) : d;
      held = rail_mux(enable, data, state);
    }
    Rail next = held;
    if (flop.reset >= 0) {
      Rail reset = faulty_value(flop.reset, batch);
      if (f == forced_flop && forced_role == 3) reset = stuck;
      next = rail_and(reset, held);
    }
    found |= rail_differs(batch.next[f], next);
  }
  for (int net : touched_outputs_) found |= rail_differs(batch.values[net], faulty_value(net, batch));
  return found & used;
}

}  // namespace atpg
