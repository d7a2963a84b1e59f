// Netlist and cell model
#pragma once

#include <cstdint>
#include <map>
#include <string>
#include <unordered_map>
#include <vector>

namespace atpg {

[[noreturn]] void fail(const std::string& message);

// Boolean operation of a compiled cell function
enum OpKind : uint8_t { OP_IN, OP_ZERO, OP_ONE, OP_NOT, OP_AND, OP_OR, OP_XOR };

struct Op {
  OpKind kind;
  uint8_t input;
};

using Program = std::vector<Op>;

enum CellKind { CELL_COMB, CELL_FLOP, CELL_GATE, CELL_MACRO };

struct CellType {
  std::string name;
  CellKind kind = CELL_COMB;
  std::vector<std::string> inputs;
  std::vector<std::string> outputs;
  Program function;             // output 0 of a combinational cell
  uint64_t table = 0;           // truth table of the function over the inputs
  bool scan = false;            // flop with scan data and scan enable
  int pin_d = -1, pin_scd = -1, pin_sce = -1, pin_clk = -1, pin_reset = -1;
  int pin_gate = -1;            // clock gate enable
  std::map<std::string, bool> macro_output;   // macro pin name -> is output

  int input_index(const std::string& pin) const;
  int output_index(const std::string& pin) const;
};

class Library {
 public:
  void read(const std::string& path);
  const CellType* find(const std::string& name) const;

 private:
  std::unordered_map<std::string, CellType> cells_;
};

Program compile_function(const std::string& text, const std::vector<std::string>& inputs);
uint64_t truth_table(const Program& program, int inputs);

// Flat netlist
struct Instance {
  std::string name;
  const CellType* type = nullptr;
  std::vector<int> inputs;                       // net per input pin, -1 open
  std::vector<int> outputs;                      // net per output pin, -1 open
  std::vector<std::pair<std::string, int>> macro_pins;   // macros only: bit pin name, net
};

struct Port {
  std::string name;     // bit name, e.g. fe_i[1]
  bool output = false;
  int net = -1;
};

class Netlist {
 public:
  void read(const std::string& path, const Library& library, const std::string& top);

  std::vector<std::string> net_names;
  std::vector<Instance> instances;
  std::vector<Port> ports;
  int const0 = -1, const1 = -1;
  std::string md5;

  int net(const std::string& name);

 private:
  std::unordered_map<std::string, int> net_index_;
  std::vector<int> alias_;
  int find(int net);
};

}  // namespace atpg
