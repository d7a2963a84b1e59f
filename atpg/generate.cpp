// Test generation by satisfiability
#include "generate.hpp"

#include <algorithm>
#include <cadical.hpp>
#include <deque>
#include <functional>
#include <map>
#include <mutex>
#include <unordered_map>

namespace atpg {

namespace {

// Zero and one rails as solver literals
struct Pair {
  int zero, one;
};

class Encoder {
 public:
  explicit Encoder(CaDiCaL::Solver& solver) : solver_(solver) {
    true_ = fresh();
    solver_.add(true_);
    solver_.add(0);
  }

  int fresh() { return ++variables_; }
  int yes() const { return true_; }
  int no() const { return -true_; }

  int both(int a, int b) {
    if (a == no() || b == no() || a == -b) return no();
    if (a == yes()) return b;
    if (b == yes() || a == b) return a;
    int v = fresh();
    clause({-v, a});
    clause({-v, b});
    clause({v, -a, -b});
    return v;
  }

  int either(int a, int b) { return -both(-a, -b); }

  Pair constant(int value) const { return value ? Pair{no(), yes()} : Pair{yes(), no()}; }
  Pair unknown() const { return Pair{no(), no()}; }
  Pair free_input() {
    int v = fresh();
    return Pair{-v, v};
  }
  Pair invert(Pair a) const { return Pair{a.one, a.zero}; }
  Pair and2(Pair a, Pair b) { return Pair{either(a.zero, b.zero), both(a.one, b.one)}; }
  Pair or2(Pair a, Pair b) { return Pair{both(a.zero, b.zero), either(a.one, b.one)}; }
  Pair xor2(Pair a, Pair b) {
    return Pair{either(both(a.zero, b.zero), both(a.one, b.one)), either(both(a.one, b.zero), both(a.zero, b.one))};
  }
  Pair mux(Pair select, Pair when_one, Pair when_zero) {
    return or2(and2(select, when_one), and2(invert(select), when_zero));
  }
  int differs(Pair good, Pair faulty) { return either(both(good.one, faulty.zero), both(good.zero, faulty.one)); }

  Pair gate(const Gate& gate, const std::vector<Pair>& inputs) {
    Pair stack[16];
    int top = 0;
    for (const Op& op : *gate.function) {
      switch (op.kind) {
        case OP_IN: stack[top++] = inputs[op.input]; break;
        case OP_ZERO: stack[top++] = constant(0); break;
        case OP_ONE: stack[top++] = constant(1); break;
        case OP_NOT: stack[top - 1] = invert(stack[top - 1]); break;
        case OP_AND: top--; stack[top - 1] = and2(stack[top - 1], stack[top]); break;
        case OP_OR: top--; stack[top - 1] = or2(stack[top - 1], stack[top]); break;
        case OP_XOR: top--; stack[top - 1] = xor2(stack[top - 1], stack[top]); break;
      }
    }
    return stack[0];
  }

  void clause(std::initializer_list<int> literals) {
    for (int literal : literals) solver_.add(literal);
    solver_.add(0);
  }

 private:
  CaDiCaL::Solver& solver_;
  int variables_ = 0;
  int true_ = 0;
};

struct Observation {
  int kind;       // 0 flop next, 1 net, 2 forced pin
  int index;      // flop or net
  int diff = 0;
};

// Protocol values with every free source unknown, one set per kind of search
const std::vector<Rail>& fixed_values(const Model& model, Frame frame, const Relax& relax) {
  static std::mutex lock;
  static std::map<std::vector<int>, std::vector<Rail>> cache;
  std::vector<int> key = {frame, relax.test_mode, relax.scan_enable, relax.resets, relax.macro_inputs,
                          relax.macro_outputs, relax.syncs, relax.cut};
  std::lock_guard<std::mutex> guard(lock);
  auto found = cache.find(key);
  if (found != cache.end()) return found->second;
  std::vector<Rail> values(model.nets);
  const auto& ports = model.netlist.ports;
  auto set = [&](int port, int value) { values[ports[port].net] = rail_constant(value); };
  set(model.port_clk, 0);
  set(model.port_pclk, 0);
  for (const auto& gate : model.clock_gates) values[gate.output] = rail_constant(0);
  if (!relax.cut) {
    if (!relax.test_mode) set(model.port_test, 1);
    if (!relax.scan_enable) set(model.port_scan_en, 0);
    if (!relax.resets) {
      set(model.port_rst, frame == FRAME_RST ? 0 : 1);
      set(model.port_preset, frame == FRAME_PRESET ? 0 : 1);
    }
    for (int port : model.scan_in_ports) set(port, 0);
    if (!relax.syncs)
      for (const auto& flop : model.flops)
        if (flop.sync && flop.sync_value >= 0) values[flop.q] = rail_constant(flop.sync_value);
  }
  Simulator(model).evaluate(values.data());
  return cache[key] = values;
}

}  // namespace

SearchResult search(const Model& model, const Fault& fault, Frame frame, const Relax& relax, int conflicts,
                    Cube* cube, size_t observation_limit) {
  const Instance& instance = model.netlist.instances[fault.instance];
  const CellType& type = *instance.type;
  int input_count = static_cast<int>(type.inputs.size());
  bool output = fault.pin >= input_count;
  bool cut = relax.cut;
  bool pulses_outputs = frame == FRAME_CLK || frame == FRAME_PCLK || cut;

  // Fault site
  int site = -1;              // net whose faulty value starts the cone
  int site_gate = -1;         // gate evaluated with a forced input
  int forced_flop = -1, forced_role = -1, forced_gate = -1, forced_gate_role = -1;
  int rule_flop = -1;         // stuck shift path: seen only in this flop
  std::vector<int> unknown_syncs;
  if (type.kind == CELL_COMB) {
    int g = model.gate_of_instance[fault.instance];
    site = model.gates[g].output;
    if (!output) site_gate = g;
  } else if (type.kind == CELL_FLOP) {
    int f = model.flop_of_instance[fault.instance];
    const Flop& flop = model.flops[f];
    if (flop.spare) return SEARCH_NONE;
    if (output) {
      site = flop.q;
      if (!flop.sync && !cut) rule_flop = f;
    } else if (fault.pin == type.pin_clk) {
      return SEARCH_NONE;
    } else if (flop.sync && !cut && !relax.syncs) {
      unknown_syncs.push_back(f);
    } else {
      forced_flop = f;
      forced_role = fault.pin == type.pin_d ? 0 : fault.pin == type.pin_scd ? 1 : fault.pin == type.pin_sce ? 2 : 3;
    }
  } else if (type.kind == CELL_GATE) {
    if (output || fault.pin == type.pin_clk) return SEARCH_NONE;
    forced_gate = model.clock_gate_of_instance[fault.instance];
    forced_gate_role = fault.pin == type.pin_gate ? 0 : 1;
  } else {
    return SEARCH_NONE;
  }
  if (!cut && site >= 0 && model.scan_path_flop[site] >= 0) rule_flop = model.scan_path_flop[site];
  if (!cut && site >= 0 && model.scan_path_flop[site] == -2) return SEARCH_NONE;
  if (!cut && !relax.syncs && site >= 0)
    for (int f : model.sync_cone[site]) unknown_syncs.push_back(f);
  if (!cut && !relax.syncs)
    for (size_t i = 0; i < unknown_syncs.size(); i++)
      for (int f : model.sync_cone[model.flops[unknown_syncs[i]].q])
        if (std::find(unknown_syncs.begin(), unknown_syncs.end(), f) == unknown_syncs.end()) unknown_syncs.push_back(f);

  // Values that the protocol alone sets
  const std::vector<Rail>& fixed = fixed_values(model, frame, relax);

  // Forward cone
  std::vector<char> in_cone(model.nets, 0);
  std::deque<int> queue;
  auto enter = [&](int net) {
    if (net >= 0 && !in_cone[net]) {
      in_cone[net] = 1;
      queue.push_back(net);
    }
  };
  if (rule_flop < 0) {
    enter(site);
    for (int f : unknown_syncs) enter(model.flops[f].q);
  }
  std::vector<int> cone_gates;
  while (!queue.empty()) {
    int net = queue.front();
    queue.pop_front();
    for (auto [g, k] : model.fanout[net]) {
      int out = model.gates[g].output;
      if (!in_cone[out]) {
        cone_gates.push_back(g);
        enter(out);
      }
    }
  }
  std::sort(cone_gates.begin(), cone_gates.end());

  // Drop the cone where the protocol's values block the fault
  if (rule_flop < 0) {
    std::unordered_map<int, Rail> changed;
    auto value = [&](int net) {
      auto found = changed.find(net);
      return found != changed.end() ? found->second : fixed[net];
    };
    Rail stuck_rail = rail_constant(fault.stuck);
    if (site >= 0 && site_gate < 0) changed[site] = stuck_rail;
    for (int f : unknown_syncs) changed[model.flops[f].q] = Rail{};
    if (site_gate >= 0) {
      const Gate& gate = model.gates[site_gate];
      Rail stack[16];
      int top = 0;
      for (const Op& op : *gate.function) {
        switch (op.kind) {
          case OP_IN: stack[top++] = op.input == fault.pin ? stuck_rail : value(gate.inputs[op.input]); break;
          case OP_ZERO: stack[top++] = rail_constant(0); break;
          case OP_ONE: stack[top++] = rail_constant(1); break;
          case OP_NOT: stack[top - 1] = rail_not(stack[top - 1]); break;
          case OP_AND: top--; stack[top - 1] = rail_and(stack[top - 1], stack[top]); break;
          case OP_OR: top--; stack[top - 1] = rail_or(stack[top - 1], stack[top]); break;
          case OP_XOR: top--; stack[top - 1] = rail_xor(stack[top - 1], stack[top]); break;
        }
      }
      changed[site] = stack[0];
    }
    auto blocked = [&](int net) {
      Rail good = fixed[net], bad = value(net);
      bool good_known = (good.zero | good.one) & 1, bad_known = (bad.zero | bad.one) & 1;
      return good_known && bad_known && ((good.one ^ bad.one) & 1) == 0;
    };
    std::fill(in_cone.begin(), in_cone.end(), 0);
    for (auto& [net, rail] : changed)
      if (!blocked(net)) in_cone[net] = 1;
    std::vector<int> kept;
    for (int g : cone_gates) {
      const Gate& gate = model.gates[g];
      bool reached = false;
      for (int input : gate.inputs)
        if (in_cone[input]) reached = true;
      if (!reached) continue;
      Rail stack[16];
      int top = 0;
      for (const Op& op : *gate.function) {
        switch (op.kind) {
          case OP_IN: stack[top++] = value(gate.inputs[op.input]); break;
          case OP_ZERO: stack[top++] = rail_constant(0); break;
          case OP_ONE: stack[top++] = rail_constant(1); break;
          case OP_NOT: stack[top - 1] = rail_not(stack[top - 1]); break;
          case OP_AND: top--; stack[top - 1] = rail_and(stack[top - 1], stack[top]); break;
          case OP_OR: top--; stack[top - 1] = rail_or(stack[top - 1], stack[top]); break;
          case OP_XOR: top--; stack[top - 1] = rail_xor(stack[top - 1], stack[top]); break;
        }
      }
      changed[gate.output] = stack[0];
      if (blocked(gate.output)) continue;
      in_cone[gate.output] = 1;
      kept.push_back(g);
    }
    cone_gates.swap(kept);
  }

  // Observation points
  std::vector<Observation> observations;
  std::vector<char> flop_seen(model.flops.size(), 0), gate_seen(model.clock_gates.size(), 0);
  std::vector<int> touched_gates;
  auto observe_flop = [&](int f) {
    if (flop_seen[f] || model.flops[f].spare || (model.flops[f].chain < 0 && !cut)) return;
    flop_seen[f] = 1;
    observations.push_back({0, f});
  };
  if (rule_flop >= 0) {
    observations.push_back({0, rule_flop});
  } else {
    for (int net = 0; net < model.nets; net++) {
      if (!in_cone[net]) continue;
      bool net_observed = false;
      for (const Observer& o : model.observers[net]) {
        if (o.kind == OBS_FLOP && o.role < 4) {
          if (model.flops[o.index].chain >= 0 || cut) observe_flop(o.index);
          else if (model.flops[o.index].sync && relax.syncs) net_observed = true;
        } else if (o.kind == OBS_GATE && o.role < 2) {
          if (!gate_seen[o.index]) {
            gate_seen[o.index] = 1;
            touched_gates.push_back(o.index);
          }
        } else if (o.kind == OBS_OUTPUT && (o.role == 1 || cut) && pulses_outputs) {
          net_observed = true;
        } else if (o.kind == OBS_MACRO && (relax.macro_inputs || cut)) {
          net_observed = true;
        }
      }
      if (net_observed) observations.push_back({1, net});
    }
    if (forced_flop >= 0) {
      if (model.flops[forced_flop].sync && !cut) observations.push_back({2, -1});
      else observe_flop(forced_flop);
    }
    if (forced_gate >= 0 && !gate_seen[forced_gate]) {
      gate_seen[forced_gate] = 1;
      touched_gates.push_back(forced_gate);
    }
    for (int g : touched_gates)
      for (int f : model.clock_gates[g].flops) observe_flop(f);
  }
  if (observations.empty()) return SEARCH_NONE;
  if (observation_limit > 0 && observations.size() > observation_limit) observations.resize(observation_limit);

  // Good nets that the observations and the cone read
  std::vector<char> needed(model.nets, 0);
  std::deque<int> back;
  auto need = [&](int net) {
    if (net >= 0 && !needed[net]) {
      needed[net] = 1;
      back.push_back(net);
    }
  };
  auto flop_nets = [&](int f, const std::function<void(int)>& use) {
    const Flop& flop = model.flops[f];
    use(flop.q);
    use(flop.d);
    use(flop.scd);
    use(flop.sce);
    use(flop.reset);
    for (int g : flop.gates) {
      use(model.clock_gates[g].enable);
      use(model.clock_gates[g].test);
    }
  };
  for (const Observation& o : observations) {
    if (o.kind == 0) flop_nets(o.index, need);
    if (o.kind == 1) need(o.index);
  }
  if (forced_flop >= 0) flop_nets(forced_flop, need);
  if (forced_gate >= 0) {
    need(model.clock_gates[forced_gate].enable);
    need(model.clock_gates[forced_gate].test);
    need(model.clock_gates[forced_gate].clock);
  }
  for (int g : cone_gates)
    for (int net : model.gates[g].inputs) need(net);
  if (site_gate >= 0)
    for (int net : model.gates[site_gate].inputs) need(net);
  std::vector<int> good_gates;
  while (!back.empty()) {
    int net = back.front();
    back.pop_front();
    int g = model.driver_gate[net];
    if (g < 0) continue;
    good_gates.push_back(g);
    for (int input : model.gates[g].inputs) need(input);
  }
  std::sort(good_gates.begin(), good_gates.end());

  // Encode the good circuit
  CaDiCaL::Solver solver;
  Encoder encoder(solver);
  std::unordered_map<int, Pair> good;
  std::unordered_map<int, int> free_source;   // net -> variable
  auto source_pair = [&](int net) -> Pair {
    auto make_free = [&]() {
      Pair pair = encoder.free_input();
      free_source[net] = pair.one;
      return pair;
    };
    switch (model.source[net]) {
      case SOURCE_INPUT: {
        int p = model.source_index[net];
        if (p == model.port_clk || p == model.port_pclk) return encoder.constant(0);
        if (cut) return make_free();
        if (p == model.port_test) return relax.test_mode ? make_free() : encoder.constant(1);
        if (p == model.port_scan_en) return relax.scan_enable ? make_free() : encoder.constant(0);
        if (p == model.port_rst) return relax.resets ? make_free() : encoder.constant(frame == FRAME_RST ? 0 : 1);
        if (p == model.port_preset) return relax.resets ? make_free() : encoder.constant(frame == FRAME_PRESET ? 0 : 1);
        if (std::find(model.scan_in_ports.begin(), model.scan_in_ports.end(), p) != model.scan_in_ports.end())
          return encoder.constant(0);
        return make_free();
      }
      case SOURCE_FLOP: {
        const Flop& flop = model.flops[model.source_index[net]];
        if (cut) return make_free();
        if (flop.chain >= 0) return make_free();
        if (flop.sync) {
          if (relax.syncs) return make_free();
          return flop.sync_value >= 0 ? encoder.constant(flop.sync_value) : encoder.unknown();
        }
        return encoder.unknown();
      }
      case SOURCE_CLOCK: return encoder.constant(0);
      case SOURCE_MACRO: return cut || relax.macro_outputs ? make_free() : encoder.unknown();
      default: return encoder.unknown();
    }
  };
  auto good_pair = [&](int net) -> Pair {
    auto found = good.find(net);
    if (found != good.end()) return found->second;
    Pair pair = source_pair(net);
    good[net] = pair;
    return pair;
  };
  std::vector<Pair> inputs;
  for (int g : good_gates) {
    const Gate& gate = model.gates[g];
    inputs.clear();
    for (int net : gate.inputs) inputs.push_back(good_pair(net));
    good[gate.output] = encoder.gate(gate, inputs);
  }

  // Encode the faulty cone
  std::unordered_map<int, Pair> faulty;
  Pair stuck = encoder.constant(fault.stuck);
  auto faulty_pair = [&](int net) -> Pair {
    auto found = faulty.find(net);
    return found != faulty.end() ? found->second : good_pair(net);
  };
  if (rule_flop < 0) {
    if (site >= 0 && site_gate < 0) faulty[site] = stuck;
    for (int f : unknown_syncs) faulty[model.flops[f].q] = encoder.unknown();
    if (site_gate >= 0) {
      const Gate& gate = model.gates[site_gate];
      inputs.clear();
      for (size_t k = 0; k < gate.inputs.size(); k++)
        inputs.push_back(static_cast<int>(k) == fault.pin ? stuck : good_pair(gate.inputs[k]));
      faulty[site] = encoder.gate(gate, inputs);
    }
    for (int g : cone_gates) {
      const Gate& gate = model.gates[g];
      if (faulty.count(gate.output)) continue;
      inputs.clear();
      for (int net : gate.inputs) inputs.push_back(faulty_pair(net));
      faulty[gate.output] = encoder.gate(gate, inputs);
    }
  }

  // Next states
  auto enable_of = [&](int g, bool faulty_side) {
    const ClockGate& gate = model.clock_gates[g];
    Pair enable = faulty_side ? faulty_pair(gate.enable) : good_pair(gate.enable);
    Pair test = faulty_side ? faulty_pair(gate.test) : good_pair(gate.test);
    if (faulty_side && g == forced_gate) (forced_gate_role == 0 ? enable : test) = stuck;
    return encoder.or2(enable, test);
  };
  auto next_of = [&](int f, bool faulty_side) {
    const Flop& flop = model.flops[f];
    auto value = [&](int net) { return faulty_side ? faulty_pair(net) : good_pair(net); };
    Pair state = value(flop.q);
    Pair held = state;
    bool pulses = cut || (frame == FRAME_CLK && flop.domain == 0) || (frame == FRAME_PCLK && flop.domain == 1);
    if (pulses) {
      Pair enable = encoder.constant(1);
      for (int g : flop.gates) enable = encoder.and2(enable, enable_of(g, faulty_side));
      Pair d = value(flop.d);
      Pair scd = flop.scd >= 0 ? value(flop.scd) : encoder.unknown();
      Pair sce = flop.sce >= 0 ? value(flop.sce) : encoder.unknown();
      if (faulty_side && f == forced_flop) {
        if (forced_role == 0) d = stuck;
        if (forced_role == 1) scd = stuck;
        if (forced_role == 2) sce = stuck;
      }
      Pair data = flop.sce >= 0 ? encoder.mux(sce, scd, d) : d;
      held = encoder.mux(enable, data, state);
    }
    if (flop.reset < 0) return held;
    Pair reset = value(flop.reset);
    if (faulty_side && f == forced_flop && forced_role == 3) reset = stuck;
    return encoder.and2(reset, held);
  };

  // Differences
  std::vector<int> differences;
  for (Observation& o : observations) {
    if (o.kind == 0) {
      Pair good_next = next_of(o.index, false);
      bool inverted = site >= 0 && model.scan_path_parity[site];
      if (site_gate >= 0 && truth_table(*model.gates[site_gate].function, 1) == 1) inverted = !inverted;
      Pair seen_stuck = inverted ? encoder.invert(stuck) : stuck;
      Pair faulty_next = rule_flop >= 0 ? seen_stuck : next_of(o.index, true);
      o.diff = encoder.differs(good_next, faulty_next);
    } else if (o.kind == 1) {
      o.diff = encoder.differs(good_pair(o.index), faulty_pair(o.index));
    } else {
      int net = -1;
      if (forced_flop >= 0) {
        const Flop& flop = model.flops[forced_flop];
        net = forced_role == 0 ? flop.d : forced_role == 1 ? flop.scd : forced_role == 2 ? flop.sce
            : forced_role == 3 ? flop.reset : flop.clock;
      } else {
        const ClockGate& gate = model.clock_gates[forced_gate];
        net = forced_gate_role == 0 ? gate.enable : forced_gate_role == 1 ? gate.test : gate.clock;
      }
      o.diff = encoder.differs(good_pair(net), stuck);
    }
    if (o.diff != encoder.no()) differences.push_back(o.diff);
  }
  if (differences.empty()) return SEARCH_NONE;
  for (int literal : differences) solver.add(literal);
  solver.add(0);

  if (conflicts > 0) solver.limit("conflicts", conflicts);
  int result = solver.solve();
  if (result == 20) return SEARCH_NONE;
  if (result != 10) return SEARCH_ABORTED;
  if (!cube) return SEARCH_FOUND;

  // Cube: the sources behind one observation that sees the fault
  cube->frame = static_cast<uint8_t>(frame);
  cube->loads.clear();
  cube->inputs.clear();
  const Observation* seen = nullptr;
  for (const Observation& o : observations)
    if (o.diff == encoder.yes() || (o.diff != encoder.no() && solver.val(o.diff) > 0)) {
      seen = &o;
      break;
    }
  if (!seen) return SEARCH_ABORTED;
  std::vector<char> support(model.nets, 0);
  std::deque<int> walk;
  auto reach = [&](int net) {
    if (net >= 0 && !support[net]) {
      support[net] = 1;
      walk.push_back(net);
    }
  };
  if (seen->kind == 0) flop_nets(seen->index, reach);
  else if (seen->kind == 1) reach(seen->index);
  if (forced_flop >= 0) flop_nets(forced_flop, reach);
  if (forced_gate >= 0) {
    reach(model.clock_gates[forced_gate].enable);
    reach(model.clock_gates[forced_gate].test);
  }
  if (rule_flop >= 0) flop_nets(rule_flop, reach);
  while (!walk.empty()) {
    int net = walk.front();
    walk.pop_front();
    int g = model.driver_gate[net];
    if (g >= 0) {
      for (int input : model.gates[g].inputs) reach(input);
      continue;
    }
    auto found = free_source.find(net);
    if (found == free_source.end()) continue;
    uint8_t value = solver.val(found->second) > 0 ? 1 : 0;
    if (model.source[net] == SOURCE_FLOP) {
      int load = model.flop_load_index[model.source_index[net]];
      if (load >= 0) cube->loads.emplace_back(load, value);
    } else if (model.source[net] == SOURCE_INPUT) {
      int p = model.source_index[net];
      auto position = std::find(model.inputs.begin(), model.inputs.end(), p);
      if (position != model.inputs.end()) cube->inputs.emplace_back(static_cast<int>(position - model.inputs.begin()), value);
    }
  }
  return SEARCH_FOUND;
}

}  // namespace atpg
