// Test model of the block
#include "model.hpp"

#include <algorithm>
#include <deque>
#include <fstream>
#include <iostream>
#include <map>
#include <queue>
#include <regex>
#include <set>

#include "simulate.hpp"

namespace atpg {

const char* const frame_names[4] = {"clk", "pclk", "rst_n", "presetn"};

namespace {

bool single_input(const Gate& gate, bool* inverting) {
  if (gate.inputs.size() != 1) return false;
  uint64_t table = truth_table(*gate.function, 1);
  if (table == 2) {
    *inverting = false;
    return true;
  }
  if (table == 1) {
    *inverting = true;
    return true;
  }
  return false;
}

std::string plain_name(const std::string& name) {
  std::string plain;
  for (char c : name)
    if (c != '\\') plain += c;
  return plain;
}

}  // namespace

int Model::port(const std::string& name) const {
  for (size_t i = 0; i < netlist.ports.size(); i++)
    if (netlist.ports[i].name == name) return static_cast<int>(i);
  return -1;
}

Model::Model(Netlist& source_netlist) : netlist(source_netlist) {
  nets = static_cast<int>(netlist.net_names.size());
  build_graph();
  trace_clocks();
  trace_scan_enable();
  find_ties();
  assign_units();
}

// Gates, flops, clock gates and their nets
void Model::build_graph() {
  driver_gate.assign(nets, -1);
  source.assign(nets, SOURCE_OPEN);
  source_index.assign(nets, -1);
  fanout.assign(nets, {});
  observers.assign(nets, {});
  gate_of_instance.assign(netlist.instances.size(), -1);
  flop_of_instance.assign(netlist.instances.size(), -1);
  clock_gate_of_instance.assign(netlist.instances.size(), -1);

  auto drive = [&](int net, SourceKind kind, int index, const std::string& who) {
    if (net < 0) return;
    if (source[net] != SOURCE_OPEN || driver_gate[net] >= 0)
      fail("net " + netlist.net_names[net] + " has two drivers (" + who + ")");
    source[net] = kind;
    source_index[net] = index;
  };

  // Ports
  for (size_t i = 0; i < netlist.ports.size(); i++) {
    const Port& p = netlist.ports[i];
    if (!p.output) drive(p.net, SOURCE_INPUT, static_cast<int>(i), p.name);
  }
  port_clk = port("clk");
  port_pclk = port("pclk");
  port_rst = port("rst_n");
  port_preset = port("presetn");
  port_test = port("test_mode");
  port_scan_en = port("scan_en");
  if (port_clk < 0 || port_pclk < 0 || port_rst < 0 || port_preset < 0 || port_test < 0 || port_scan_en < 0)
    fail("the netlist lacks a clock, reset or test port");
  for (int i = 0;; i++) {
    int in = port("scan_in[" + std::to_string(i) + "]");
    int out = port("scan_out[" + std::to_string(i) + "]");
    if (in < 0 || out < 0) break;
    scan_in_ports.push_back(in);
    scan_out_ports.push_back(out);
  }
  for (size_t i = 0; i < netlist.ports.size(); i++) {
    const Port& p = netlist.ports[i];
    int index = static_cast<int>(i);
    bool scan = std::find(scan_in_ports.begin(), scan_in_ports.end(), index) != scan_in_ports.end() ||
                std::find(scan_out_ports.begin(), scan_out_ports.end(), index) != scan_out_ports.end();
    if (p.output && !scan) outputs.push_back(index);
    if (!p.output && !scan && index != port_clk && index != port_pclk && index != port_rst && index != port_preset &&
        index != port_test && index != port_scan_en)
      inputs.push_back(index);
  }

  // Instances
  std::vector<Gate> unordered;
  for (size_t i = 0; i < netlist.instances.size(); i++) {
    const Instance& instance = netlist.instances[i];
    const CellType& type = *instance.type;
    int index = static_cast<int>(i);
    if (type.kind == CELL_COMB) {
      Gate gate;
      gate.instance = index;
      gate.output = instance.outputs[0];
      gate.inputs = instance.inputs;
      gate.function = &type.function;
      for (int net : gate.inputs)
        if (net < 0) fail("input of " + instance.name + " is open");
      if (gate.output < 0) {
        gate.output = static_cast<int>(netlist.net_names.size());
        netlist.net_names.push_back(instance.name + "/" + type.outputs[0]);
        nets++;
        driver_gate.push_back(-1);
        source.push_back(SOURCE_OPEN);
        source_index.push_back(-1);
        fanout.emplace_back();
        observers.emplace_back();
        netlist.instances[i].outputs[0] = gate.output;
      }
      gate_of_instance[i] = static_cast<int>(unordered.size());
      unordered.push_back(gate);
    } else if (type.kind == CELL_FLOP) {
      Flop flop;
      flop.instance = index;
      flop.q = instance.outputs[0];
      flop.d = instance.inputs[type.pin_d];
      if (type.scan) {
        flop.scd = instance.inputs[type.pin_scd];
        flop.sce = instance.inputs[type.pin_sce];
      }
      if (type.pin_reset >= 0) flop.reset = instance.inputs[type.pin_reset];
      flop.clock = instance.inputs[type.pin_clk];
      flop.spare = instance.name.rfind("spare_", 0) == 0;
      flop.sync = !type.scan && !flop.spare;
      if (flop.q < 0) {
        flop.q = static_cast<int>(netlist.net_names.size());
        netlist.net_names.push_back(instance.name + "/Q");
        nets++;
        driver_gate.push_back(-1);
        source.push_back(SOURCE_OPEN);
        source_index.push_back(-1);
        fanout.emplace_back();
        observers.emplace_back();
        netlist.instances[i].outputs[0] = flop.q;
      }
      flop_of_instance[i] = static_cast<int>(flops.size());
      drive(flop.q, SOURCE_FLOP, static_cast<int>(flops.size()), instance.name);
      flops.push_back(flop);
    } else if (type.kind == CELL_GATE) {
      ClockGate gate;
      gate.instance = index;
      gate.clock = instance.inputs[type.pin_clk];
      gate.enable = instance.inputs[type.pin_gate];
      gate.test = instance.inputs[type.pin_sce];
      gate.output = instance.outputs[0];
      clock_gate_of_instance[i] = static_cast<int>(clock_gates.size());
      drive(gate.output, SOURCE_CLOCK, static_cast<int>(clock_gates.size()), instance.name);
      clock_gates.push_back(gate);
    } else {
      for (const auto& [pin, coded] : instance.macro_pins)
        if (coded & 1) drive(coded / 2, SOURCE_MACRO, index, instance.name + "/" + pin);
    }
  }
  for (size_t g = 0; g < unordered.size(); g++) {
    if (source[unordered[g].output] != SOURCE_OPEN || driver_gate[unordered[g].output] >= 0)
      fail("net " + netlist.net_names[unordered[g].output] + " has two drivers");
    driver_gate[unordered[g].output] = static_cast<int>(g);
    source[unordered[g].output] = SOURCE_NONE;
  }

  // Order the gates
  std::vector<int> waiting(unordered.size(), 0);
  std::vector<std::vector<int>> users(unordered.size());
  for (size_t g = 0; g < unordered.size(); g++)
    for (int net : unordered[g].inputs)
      if (driver_gate[net] >= 0) {
        waiting[g]++;
        users[driver_gate[net]].push_back(static_cast<int>(g));
      }
  std::deque<int> ready;
  for (size_t g = 0; g < unordered.size(); g++)
    if (waiting[g] == 0) ready.push_back(static_cast<int>(g));
  std::vector<int> order;
  std::vector<int> level(unordered.size(), 0);
  while (!ready.empty()) {
    int g = ready.front();
    ready.pop_front();
    order.push_back(g);
    for (int user : users[g]) {
      level[user] = std::max(level[user], level[g] + 1);
      if (--waiting[user] == 0) ready.push_back(user);
    }
  }
  if (order.size() != unordered.size()) fail("the netlist has a combinational loop");
  std::vector<int> position(unordered.size());
  for (size_t i = 0; i < order.size(); i++) position[order[i]] = static_cast<int>(i);
  gates.resize(unordered.size());
  for (size_t g = 0; g < unordered.size(); g++) {
    gates[position[g]] = unordered[g];
    gates[position[g]].level = level[g];
    levels = std::max(levels, level[g] + 1);
  }
  for (size_t g = 0; g < gates.size(); g++) {
    driver_gate[gates[g].output] = static_cast<int>(g);
    gate_of_instance[gates[g].instance] = static_cast<int>(g);
    for (size_t k = 0; k < gates[g].inputs.size(); k++)
      fanout[gates[g].inputs[k]].emplace_back(static_cast<int>(g), static_cast<int>(k));
  }

  // Observers
  for (size_t f = 0; f < flops.size(); f++) {
    const Flop& flop = flops[f];
    int index = static_cast<int>(f);
    if (flop.d >= 0) observers[flop.d].push_back({OBS_FLOP, index, 0});
    if (flop.scd >= 0) observers[flop.scd].push_back({OBS_FLOP, index, 1});
    if (flop.sce >= 0) observers[flop.sce].push_back({OBS_FLOP, index, 2});
    if (flop.reset >= 0) observers[flop.reset].push_back({OBS_FLOP, index, 3});
    if (flop.clock >= 0) observers[flop.clock].push_back({OBS_FLOP, index, 4});
  }
  for (size_t g = 0; g < clock_gates.size(); g++) {
    const ClockGate& gate = clock_gates[g];
    int index = static_cast<int>(g);
    observers[gate.enable].push_back({OBS_GATE, index, 0});
    observers[gate.test].push_back({OBS_GATE, index, 1});
    observers[gate.clock].push_back({OBS_GATE, index, 2});
  }
  for (int output : outputs) observers[netlist.ports[output].net].push_back({OBS_OUTPUT, output, 1});
  for (size_t i = 0; i < netlist.ports.size(); i++)
    if (netlist.ports[i].output && std::find(outputs.begin(), outputs.end(), static_cast<int>(i)) == outputs.end())
      observers[netlist.ports[i].net].push_back({OBS_OUTPUT, static_cast<int>(i), 0});
  for (size_t i = 0; i < netlist.instances.size(); i++)
    for (const auto& [pin, coded] : netlist.instances[i].macro_pins)
      if (!(coded & 1)) observers[coded / 2].push_back({OBS_MACRO, static_cast<int>(i), 0});
}

// Clock domains and clock gates
void Model::trace_clocks() {
  clock_net.assign(nets, 0);
  net_domain.assign(nets, -1);
  std::vector<int> parity(nets, 0);
  std::deque<int> queue;
  for (int domain = 0; domain < 2; domain++) {
    int net = netlist.ports[domain == 0 ? port_clk : port_pclk].net;
    clock_net[net] = 1;
    net_domain[net] = domain;
    queue.push_back(net);
  }
  while (!queue.empty()) {
    int net = queue.front();
    queue.pop_front();
    for (auto [g, k] : fanout[net]) {
      bool inverting = false;
      if (!single_input(gates[g], &inverting))
        fail("clock net " + netlist.net_names[net] + " reaches logic at " + netlist.instances[gates[g].instance].name);
      int out = gates[g].output;
      if (clock_net[out]) continue;
      clock_net[out] = 1;
      net_domain[out] = net_domain[net];
      parity[out] = parity[net] ^ (inverting ? 1 : 0);
      queue.push_back(out);
    }
    for (const Observer& o : observers[net]) {
      if (o.kind == OBS_GATE && o.role == 2) {
        int out = clock_gates[o.index].output;
        clock_gates[o.index].domain = net_domain[net];
        if (parity[net]) fail("clock gate " + netlist.instances[clock_gates[o.index].instance].name + " sees an inverted clock");
        if (!clock_net[out]) {
          clock_net[out] = 1;
          net_domain[out] = net_domain[net];
          queue.push_back(out);
        }
      } else if (o.kind == OBS_FLOP && o.role != 4) {
        fail("clock net " + netlist.net_names[net] + " reaches a data pin of " +
             netlist.instances[flops[o.index].instance].name);
      } else if (o.kind == OBS_GATE) {
        fail("clock net " + netlist.net_names[net] + " reaches a clock-gate enable");
      } else if (o.kind == OBS_OUTPUT) {
        fail("clock net " + netlist.net_names[net] + " reaches an output");
      }
    }
  }

  // Walk each flop's clock back to its port
  for (auto& flop : flops) {
    if (!clock_net[flop.clock]) {
      if (flop.spare) continue;
      fail("flop " + netlist.instances[flop.instance].name + " has no clock from clk or pclk");
    }
    if (parity[flop.clock]) fail("flop " + netlist.instances[flop.instance].name + " sees an inverted clock");
    flop.domain = net_domain[flop.clock];
    int net = flop.clock;
    while (source[net] != SOURCE_INPUT) {
      if (driver_gate[net] >= 0) {
        net = gates[driver_gate[net]].inputs[0];
      } else if (source[net] == SOURCE_CLOCK) {
        flop.gates.push_back(source_index[net]);
        net = clock_gates[source_index[net]].clock;
      } else {
        fail("clock of " + netlist.instances[flop.instance].name + " cannot be traced");
      }
    }
    for (int g : flop.gates) clock_gates[g].flops.push_back(static_cast<int>(&flop - flops.data()));
  }
}

// Scan enable tree
void Model::trace_scan_enable() {
  scan_enable_net.assign(nets, 0);
  scan_enable_value.assign(nets, 0);
  std::deque<int> queue;
  int root = netlist.ports[port_scan_en].net;
  scan_enable_net[root] = 1;
  scan_enable_value[root] = 1;
  queue.push_back(root);
  while (!queue.empty()) {
    int net = queue.front();
    queue.pop_front();
    for (auto [g, k] : fanout[net]) {
      bool inverting = false;
      if (!single_input(gates[g], &inverting)) continue;
      int out = gates[g].output;
      if (scan_enable_net[out]) continue;
      scan_enable_net[out] = 1;
      scan_enable_value[out] = scan_enable_value[net] ^ (inverting ? 1 : 0);
      queue.push_back(out);
    }
  }
}

// Constants set by tie cells alone
void Model::find_ties() {
  tie_value.assign(nets, -1);
  Simulator sim(*this);
  std::vector<Rail> values(nets);
  for (const Gate& gate : gates) {
    Rail result = sim.evaluate_gate(gate, values.data());
    values[gate.output] = result;
    if (result.zero == ~0ull) tie_value[gate.output] = 0;
    if (result.one == ~0ull) tie_value[gate.output] = 1;
  }
}

// Units by name, or by the loads of an unnamed cell
void Model::assign_units() {
  units.assign(netlist.instances.size(), "");
  for (size_t i = 0; i < netlist.instances.size(); i++) {
    const std::string& name = netlist.instances[i].name;
    if (name.rfind("spare_", 0) == 0) {
      units[i] = "spares";
      continue;
    }
    size_t dot = name.find('.');
    if (dot == std::string::npos) continue;
    std::string unit = name.substr(0, dot);
    size_t bracket = unit.find('[');
    if (bracket != std::string::npos) unit = unit.substr(0, bracket);
    while (!unit.empty() && std::isdigit(static_cast<unsigned char>(unit.back()))) unit.pop_back();
    if (!unit.empty() && unit.back() == '_') unit.pop_back();
    units[i] = unit;
  }
  auto unit_of_net_loads = [&](int net) -> std::string {
    for (auto [g, k] : fanout[net])
      if (!units[gates[g].instance].empty()) return units[gates[g].instance];
    for (const Observer& o : observers[net]) {
      if (o.kind == OBS_FLOP && !units[flops[o.index].instance].empty()) return units[flops[o.index].instance];
      if (o.kind == OBS_GATE && !units[clock_gates[o.index].instance].empty())
        return units[clock_gates[o.index].instance];
      if (o.kind == OBS_MACRO && !units[o.index].empty()) return units[o.index];
      if (o.kind == OBS_OUTPUT) return "ports";
    }
    return "";
  };
  for (int g = static_cast<int>(gates.size()) - 1; g >= 0; g--) {
    int instance = gates[g].instance;
    if (units[instance].empty()) units[instance] = unit_of_net_loads(gates[g].output);
  }
  for (auto& flop : flops)
    if (units[flop.instance].empty()) units[flop.instance] = unit_of_net_loads(flop.q);
  for (auto& gate : clock_gates)
    if (units[gate.instance].empty()) units[gate.instance] = unit_of_net_loads(gate.output);
  for (auto& unit : units)
    if (unit.empty()) unit = "top";
}

// Chains from scan_in to scan_out, held to the layout's order
void Model::trace_chains(const std::string& chain_file) {
  scan_path_flop.assign(nets, -1);
  scan_path_only.assign(nets, 0);
  scan_path_parity.assign(nets, 0);
  flop_load_index.assign(flops.size(), -1);
  std::map<std::string, int> flop_by_name;
  for (size_t f = 0; f < flops.size(); f++) flop_by_name[netlist.instances[flops[f].instance].name] = static_cast<int>(f);

  // Follow buffers from a net to the one scan data pin or scan output it feeds
  auto follow = [&](int start, int* found_flop, int* found_port, std::vector<int>* path) {
    std::map<int, int> parent;
    std::map<int, int> parity;
    std::deque<int> queue{start};
    parent[start] = -1;
    parity[start] = 0;
    std::vector<std::pair<int, int>> hits;   // net, flop or -(port+1)
    while (!queue.empty()) {
      int net = queue.front();
      queue.pop_front();
      for (const Observer& o : observers[net]) {
        if (parity[net]) continue;
        if (o.kind == OBS_FLOP && o.role == 1 && !flops[o.index].spare) hits.emplace_back(net, o.index);
        if (o.kind == OBS_OUTPUT &&
            std::find(scan_out_ports.begin(), scan_out_ports.end(), o.index) != scan_out_ports.end())
          hits.emplace_back(net, -(o.index + 1));
      }
      for (auto [g, k] : fanout[net]) {
        bool inverting = false;
        if (!single_input(gates[g], &inverting)) continue;
        int out = gates[g].output;
        if (parent.count(out)) continue;
        parent[out] = net;
        parity[out] = parity[net] ^ (inverting ? 1 : 0);
        queue.push_back(out);
      }
    }
    if (hits.size() != 1) return false;
    *found_flop = hits[0].second >= 0 ? hits[0].second : -1;
    *found_port = hits[0].second < 0 ? -hits[0].second - 1 : -1;
    path->clear();
    for (int net = hits[0].first; net >= 0; net = parent[net]) {
      path->push_back(net);
      scan_path_parity[net] = static_cast<char>(parity[net]);
    }
    std::reverse(path->begin(), path->end());
    return true;
  };

  chains.assign(scan_in_ports.size(), {});
  for (size_t c = 0; c < scan_in_ports.size(); c++) {
    Chain& chain = chains[c];
    chain.scan_in = scan_in_ports[c];
    chain.scan_out = scan_out_ports[c];
    int net = netlist.ports[chain.scan_in].net;
    int previous = -2;
    for (;;) {
      int next_flop = -1, next_port = -1;
      std::vector<int> path;
      if (!follow(net, &next_flop, &next_port, &path))
        fail("chain " + std::to_string(c) + " cannot be traced past " + netlist.net_names[net]);
      for (int n : path) scan_path_flop[n] = previous;
      if (next_port >= 0) {
        if (next_port != chain.scan_out)
          fail("chain " + std::to_string(c) + " ends at " + netlist.ports[next_port].name);
        break;
      }
      if (flop_load_index[next_flop] >= 0) fail("flop " + netlist.instances[flops[next_flop].instance].name + " is on two chains");
      flop_load_index[next_flop] = 0;
      flops[next_flop].chain = static_cast<int>(c);
      flops[next_flop].position = static_cast<int>(chain.flops.size());
      chain.flops.push_back(next_flop);
      previous = next_flop;
      net = flops[next_flop].q;
      if (chain.flops.size() > flops.size()) fail("chain " + std::to_string(c) + " loops");
    }
    if (chain.flops.empty()) fail("chain " + std::to_string(c) + " is empty");
    chain.clock_domain = flops[chain.flops[0]].domain;
    for (int f : chain.flops)
      if (flops[f].domain != chain.clock_domain) fail("chain " + std::to_string(c) + " mixes clocks");
  }

  // Nets that load nothing but the scan path
  for (int net = 0; net < nets; net++) {
    if (scan_path_flop[net] == -1) continue;
    bool only = true;
    for (auto [g, k] : fanout[net])
      if (scan_path_flop[gates[g].output] == -1) only = false;
    for (const Observer& o : observers[net])
      if (!(o.kind == OBS_FLOP && o.role == 1) && o.kind != OBS_OUTPUT) only = false;
    scan_path_only[net] = only;
  }

  // Hold the chains to the layout's file
  std::ifstream stream(chain_file);
  if (!stream) fail("cannot open chain file " + chain_file);
  std::regex header(R"(^chain\s+(\d+):\s+(\S+)\s+(\d+) flops, .*)");
  std::string line;
  int current = -1;
  std::vector<std::vector<std::string>> listed(chains.size());
  std::vector<std::string> clocks(chains.size());
  while (std::getline(stream, line)) {
    std::smatch match;
    if (std::regex_match(line, match, header)) {
      current = std::stoi(match[1]);
      if (current < 0 || current >= static_cast<int>(chains.size())) fail("chain file lists chain " + match[1].str());
      clocks[current] = match[2];
    } else if (line.rfind("  ", 0) == 0 && current >= 0) {
      listed[current].push_back(plain_name(line.substr(2)));
    } else if (!line.empty()) {
      fail("chain file: cannot read '" + line + "'");
    }
  }
  for (size_t c = 0; c < chains.size(); c++) {
    if (listed[c].size() != chains[c].flops.size())
      fail("chain " + std::to_string(c) + " has " + std::to_string(chains[c].flops.size()) + " flops in the netlist and " +
           std::to_string(listed[c].size()) + " in the chain file");
    for (size_t i = 0; i < listed[c].size(); i++)
      if (listed[c][i] != netlist.instances[flops[chains[c].flops[i]].instance].name)
        fail("chain " + std::to_string(c) + " position " + std::to_string(i) + " is " +
             netlist.instances[flops[chains[c].flops[i]].instance].name + " in the netlist and " + listed[c][i] +
             " in the chain file");
    if (clocks[c] != (chains[c].clock_domain == 0 ? "clk" : "pclk"))
      fail("chain " + std::to_string(c) + " is clocked by " + frame_names[chains[c].clock_domain] +
           " but listed under " + clocks[c]);
  }
  for (size_t c = 0; c < chains.size(); c++)
    for (int f : chains[c].flops) {
      flop_load_index[f] = static_cast<int>(chain_flops.size());
      chain_flops.push_back(f);
    }
  for (size_t f = 0; f < flops.size(); f++)
    if (!flops[f].sync && !flops[f].spare && flops[f].chain < 0)
      fail("scan flop " + netlist.instances[flops[f].instance].name + " is on no chain");
}

// Hold resets to the pins: a reset cone that reads a flop or scan_en would break the shift model
void Model::check_resets() const {
  std::vector<char> seen(nets, 0);
  std::vector<int> stack;
  for (const Flop& flop : flops)
    if (flop.chain >= 0 && flop.reset >= 0 && !seen[flop.reset]) {
      seen[flop.reset] = 1;
      stack.push_back(flop.reset);
    }
  while (!stack.empty()) {
    int net = stack.back();
    stack.pop_back();
    if (source[net] == SOURCE_FLOP && !flops[source_index[net]].sync)
      fail("a reset pin depends on flop " + netlist.instances[flops[source_index[net]].instance].name);
    if (source[net] == SOURCE_INPUT && source_index[net] == port_scan_en) fail("a reset pin depends on scan_en");
    if (driver_gate[net] < 0) continue;
    for (int input : gates[driver_gate[net]].inputs)
      if (!seen[input]) {
        seen[input] = 1;
        stack.push_back(input);
      }
  }
}

// Synchronizer states after a shift
void Model::derive_sync_states() {
  Simulator sim(*this);
  std::vector<Rail> values(nets);
  std::vector<Rail> sync_state(flops.size());
  for (int round = 0; round < 8; round++) {
    sim.set_shift_sources(values.data(), sync_state);
    sim.evaluate(values.data());
    for (size_t f = 0; f < flops.size(); f++) {
      if (!flops[f].sync) continue;
      Rail reset = flops[f].reset >= 0 ? values[flops[f].reset] : rail_constant(1);
      sync_state[f] = rail_and(reset, values[flops[f].d]);
    }
  }
  sync_cone.assign(nets, {});
  for (size_t f = 0; f < flops.size(); f++) {
    if (!flops[f].sync) continue;
    Rail state = sync_state[f];
    flops[f].sync_value = state.one & 1 ? 1 : state.zero & 1 ? 0 : -1;
    if (flops[f].sync_value < 0) continue;
    std::vector<char> seen(nets, 0);
    std::deque<int> queue;
    for (int net : {flops[f].d, flops[f].reset})
      if (net >= 0 && !seen[net]) {
        seen[net] = 1;
        queue.push_back(net);
      }
    while (!queue.empty()) {
      int net = queue.front();
      queue.pop_front();
      sync_cone[net].push_back(static_cast<int>(f));
      if (driver_gate[net] < 0) continue;
      for (int input : gates[driver_gate[net]].inputs)
        if (!seen[input]) {
          seen[input] = 1;
          queue.push_back(input);
        }
    }
  }
}

}  // namespace atpg
