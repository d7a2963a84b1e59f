// Test model of the block
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "netlist.hpp"

namespace atpg {

// Three-valued signal over 64 patterns: zero and one rails, X where neither is set
struct Rail {
  uint64_t zero = 0, one = 0;
};

inline Rail rail_not(Rail a) { return {a.one, a.zero}; }
inline Rail rail_and(Rail a, Rail b) { return {a.zero | b.zero, a.one & b.one}; }
inline Rail rail_or(Rail a, Rail b) { return {a.zero & b.zero, a.one | b.one}; }
inline Rail rail_xor(Rail a, Rail b) {
  return {(a.zero & b.zero) | (a.one & b.one), (a.one & b.zero) | (a.zero & b.one)};
}
inline Rail rail_mux(Rail select, Rail when_one, Rail when_zero) {
  return rail_or(rail_and(select, when_one), rail_and(rail_not(select), when_zero));
}
inline Rail rail_constant(int value) { return value ? Rail{0, ~0ull} : Rail{~0ull, 0}; }
inline uint64_t rail_differs(Rail good, Rail faulty) {
  return (good.zero & faulty.one) | (good.one & faulty.zero);
}

enum Frame { FRAME_CLK = 0, FRAME_PCLK = 1, FRAME_RST = 2, FRAME_PRESET = 3 };
extern const char* const frame_names[4];

enum SourceKind : uint8_t {
  SOURCE_NONE,      // driven by a combinational gate
  SOURCE_INPUT,     // primary input
  SOURCE_FLOP,      // flop output
  SOURCE_CLOCK,     // clock gate output
  SOURCE_MACRO,     // macro output
  SOURCE_OPEN,      // undriven
};

struct Gate {
  int instance;
  int output;
  std::vector<int> inputs;
  const Program* function;
  int level = 0;
};

struct Flop {
  int instance;
  int q = -1, d = -1, scd = -1, sce = -1, reset = -1, clock = -1;
  int domain = -1;                 // 0 clk, 1 pclk
  int chain = -1, position = -1;   // position 0 next to scan_in
  bool sync = false, spare = false;
  int sync_value = -1;             // after shift: 0, 1 or -1 unknown
  std::vector<int> gates;          // clock gates on its clock path
};

struct ClockGate {
  int instance;
  int clock = -1, enable = -1, test = -1, output = -1;
  int domain = -1;
  std::vector<int> flops;
};

struct Chain {
  int clock_domain = -1;
  int scan_in = -1, scan_out = -1;   // port indices
  std::vector<int> flops;            // from scan_in to scan_out
};

// Observer of a net, other than a gate input
enum ObserverKind : uint8_t { OBS_FLOP, OBS_GATE, OBS_OUTPUT, OBS_MACRO };
struct Observer {
  ObserverKind kind;
  int index;
  int role;   // flop: 0 d, 1 scd, 2 sce, 3 reset, 4 clock; gate: 0 enable, 1 test, 2 clock
};

class Model {
 public:
  Model(Netlist& netlist);
  void trace_chains(const std::string& chain_file);
  void derive_sync_states();
  void check_resets() const;

  Netlist& netlist;
  int nets = 0;
  std::vector<Gate> gates;                        // topological order
  std::vector<int> gate_of_instance;              // -1 when not a gate
  std::vector<int> driver_gate;                   // per net
  std::vector<SourceKind> source;                 // per net
  std::vector<int> source_index;                  // flop, port or gate index of a source
  std::vector<std::vector<std::pair<int, int>>> fanout;   // per net: gate, input position
  std::vector<std::vector<Observer>> observers;   // per net
  std::vector<Flop> flops;
  std::vector<int> flop_of_instance;
  std::vector<ClockGate> clock_gates;
  std::vector<int> clock_gate_of_instance;
  std::vector<Chain> chains;
  std::vector<int> chain_flops;                   // every chained flop, chain by chain
  std::vector<int> flop_load_index;               // per flop: index into chain_flops or -1
  std::vector<char> clock_net;                    // per net
  std::vector<int> net_domain;                    // per clock net
  std::vector<char> scan_enable_net;              // per net: on the scan_en tree
  std::vector<char> scan_enable_value;            // good value of a tree net in shift
  std::vector<int> scan_path_flop;                // per net: flop whose shift path it carries, else -1
  std::vector<char> scan_path_only;               // per net: loads only the scan path
  std::vector<char> scan_path_parity;             // per net: inverted from the flop's output
  std::vector<int> tie_value;                     // per net: constant from tie cells alone, else -1
  std::vector<std::vector<int>> sync_cone;        // per net: syncs whose state it sets in shift
  std::vector<int> inputs, outputs;               // functional port indices (_pi, _po)
  int port_clk = -1, port_pclk = -1, port_rst = -1, port_preset = -1, port_test = -1, port_scan_en = -1;
  std::vector<int> scan_in_ports, scan_out_ports;
  int levels = 0;

  int port(const std::string& name) const;
  std::string unit_of_instance(int instance) const { return units[instance]; }
  std::vector<std::string> units;                 // per instance

 private:
  void build_graph();
  void trace_clocks();
  void trace_scan_enable();
  void find_ties();
  void assign_units();
};

}  // namespace atpg
