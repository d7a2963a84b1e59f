// Liberty and netlist readers
#include "netlist.hpp"

#include <algorithm>
#include <cctype>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <sstream>

namespace atpg {

void fail(const std::string& message) {
  std::cerr << "acq_atpg: error: " << message << std::endl;
  std::exit(2);
}

int CellType::input_index(const std::string& pin) const {
  for (size_t i = 0; i < inputs.size(); i++)
    if (inputs[i] == pin) return static_cast<int>(i);
  return -1;
}

int CellType::output_index(const std::string& pin) const {
  for (size_t i = 0; i < outputs.size(); i++)
    if (outputs[i] == pin) return static_cast<int>(i);
  return -1;
}

// Function expressions
namespace {

class ExpressionParser {
 public:
  ExpressionParser(const std::string& text, const std::vector<std::string>& inputs)
      : text_(text), inputs_(inputs) {}

  Program parse() {
    parse_or();
    skip();
    if (position_ != text_.size()) fail("cannot read function '" + text_ + "'");
    return program_;
  }

 private:
  void skip() {
    while (position_ < text_.size() && std::isspace(static_cast<unsigned char>(text_[position_]))) position_++;
  }

  void parse_or() {
    parse_and();
    for (;;) {
      skip();
      if (position_ < text_.size() && (text_[position_] == '+' || text_[position_] == '|')) {
        position_++;
        parse_and();
        program_.push_back({OP_OR, 0});
      } else {
        return;
      }
    }
  }

  // AND by '*', '&' or juxtaposition
  void parse_and() {
    parse_xor();
    for (;;) {
      skip();
      if (position_ >= text_.size()) return;
      char next = text_[position_];
      if (next == '*' || next == '&') {
        position_++;
        parse_xor();
        program_.push_back({OP_AND, 0});
      } else if (next == '(' || next == '!' || std::isalnum(static_cast<unsigned char>(next)) || next == '_') {
        parse_xor();
        program_.push_back({OP_AND, 0});
      } else {
        return;
      }
    }
  }

  void parse_xor() {
    parse_unary();
    for (;;) {
      skip();
      if (position_ < text_.size() && text_[position_] == '^') {
        position_++;
        parse_unary();
        program_.push_back({OP_XOR, 0});
      } else {
        return;
      }
    }
  }

  void parse_unary() {
    skip();
    if (position_ >= text_.size()) fail("function '" + text_ + "' ends early");
    char next = text_[position_];
    if (next == '!') {
      position_++;
      parse_unary();
      program_.push_back({OP_NOT, 0});
    } else if (next == '(') {
      position_++;
      parse_or();
      skip();
      if (position_ >= text_.size() || text_[position_] != ')') fail("unbalanced function '" + text_ + "'");
      position_++;
    } else {
      size_t start = position_;
      while (position_ < text_.size() &&
             (std::isalnum(static_cast<unsigned char>(text_[position_])) || text_[position_] == '_'))
        position_++;
      std::string name = text_.substr(start, position_ - start);
      if (name.empty()) fail("cannot read function '" + text_ + "'");
      if (name == "0") {
        program_.push_back({OP_ZERO, 0});
      } else if (name == "1") {
        program_.push_back({OP_ONE, 0});
      } else {
        auto found = std::find(inputs_.begin(), inputs_.end(), name);
        if (found == inputs_.end()) fail("function '" + text_ + "' names unknown pin " + name);
        program_.push_back({OP_IN, static_cast<uint8_t>(found - inputs_.begin())});
      }
    }
    skip();
    while (position_ < text_.size() && text_[position_] == '\'') {
      position_++;
      program_.push_back({OP_NOT, 0});
      skip();
    }
  }

  const std::string& text_;
  const std::vector<std::string>& inputs_;
  size_t position_ = 0;
  Program program_;
};

}  // namespace

Program compile_function(const std::string& text, const std::vector<std::string>& inputs) {
  return ExpressionParser(text, inputs).parse();
}

uint64_t truth_table(const Program& program, int inputs) {
  if (inputs > 6) fail("a cell has more than six inputs");
  static const uint64_t columns[6] = {0xAAAAAAAAAAAAAAAAull, 0xCCCCCCCCCCCCCCCCull, 0xF0F0F0F0F0F0F0F0ull,
                                      0xFF00FF00FF00FF00ull, 0xFFFF0000FFFF0000ull, 0xFFFFFFFF00000000ull};
  std::vector<uint64_t> stack;
  for (const Op& op : program) {
    switch (op.kind) {
      case OP_IN: stack.push_back(columns[op.input]); break;
      case OP_ZERO: stack.push_back(0); break;
      case OP_ONE: stack.push_back(~0ull); break;
      case OP_NOT: stack.back() = ~stack.back(); break;
      default: {
        uint64_t right = stack.back();
        stack.pop_back();
        uint64_t& left = stack.back();
        left = op.kind == OP_AND ? (left & right) : op.kind == OP_OR ? (left | right) : (left ^ right);
      }
    }
  }
  uint64_t rows = inputs == 6 ? ~0ull : ((1ull << (1u << inputs)) - 1);
  return stack.back() & rows;
}

// Liberty groups
namespace {

struct Group {
  std::string kind;
  std::string argument;
  std::vector<std::pair<std::string, std::string>> attributes;
  std::vector<Group> children;

  std::string attribute(const std::string& name) const {
    for (const auto& entry : attributes)
      if (entry.first == name) return entry.second;
    return "";
  }
};

class LibertyReader {
 public:
  explicit LibertyReader(std::string text) : text_(std::move(text)) {}

  Group read() {
    Group root;
    parse_body(root, true);
    return root;
  }

 private:
  void skip() {
    for (;;) {
      while (position_ < text_.size() && (std::isspace(static_cast<unsigned char>(text_[position_])) ||
                                          text_[position_] == '\\'))
        position_++;
      if (text_.compare(position_, 2, "/*") == 0) {
        size_t end = text_.find("*/", position_ + 2);
        position_ = end == std::string::npos ? text_.size() : end + 2;
      } else if (text_.compare(position_, 2, "//") == 0) {
        size_t end = text_.find('\n', position_);
        position_ = end == std::string::npos ? text_.size() : end + 1;
      } else {
        return;
      }
    }
  }

  std::string word() {
    skip();
    size_t start = position_;
    if (position_ < text_.size() && text_[position_] == '"') {
      size_t end = position_ + 1;
      while (end < text_.size() && text_[end] != '"') end += text_[end] == '\\' ? 2 : 1;
      position_ = end + 1;
      return text_.substr(start + 1, end - start - 1);
    }
    while (position_ < text_.size() && !std::isspace(static_cast<unsigned char>(text_[position_])) &&
           std::string("(){}:;,").find(text_[position_]) == std::string::npos)
      position_++;
    return text_.substr(start, position_ - start);
  }

  // Read until the matching close, keeping the raw text
  std::string raw_until(char close) {
    size_t start = position_;
    int depth = 0;
    bool quoted = false;
    while (position_ < text_.size()) {
      char next = text_[position_];
      if (next == '"') quoted = !quoted;
      if (!quoted) {
        if (next == '(') depth++;
        if (next == close && depth == 0) break;
        if (next == ')') depth--;
      }
      position_++;
    }
    return text_.substr(start, position_ - start);
  }

  void parse_body(Group& group, bool top) {
    for (;;) {
      skip();
      if (position_ >= text_.size()) {
        if (!top) fail("Liberty ends inside a group");
        return;
      }
      if (text_[position_] == '}') {
        position_++;
        return;
      }
      std::string name = word();
      skip();
      if (position_ >= text_.size()) return;
      if (text_[position_] == ':') {
        position_++;
        skip();
        std::string value;
        if (text_[position_] == '"') {
          value = word();
        } else {
          value = raw_until(';');
          while (!value.empty() && std::isspace(static_cast<unsigned char>(value.back()))) value.pop_back();
        }
        skip();
        if (position_ < text_.size() && text_[position_] == ';') position_++;
        group.attributes.emplace_back(name, value);
      } else if (text_[position_] == '(') {
        position_++;
        std::string argument = raw_until(')');
        position_++;
        skip();
        argument.erase(std::remove(argument.begin(), argument.end(), '"'), argument.end());
        while (!argument.empty() && std::isspace(static_cast<unsigned char>(argument.back()))) argument.pop_back();
        while (!argument.empty() && std::isspace(static_cast<unsigned char>(argument.front()))) argument.erase(0, 1);
        if (position_ < text_.size() && text_[position_] == '{') {
          position_++;
          Group child;
          child.kind = name;
          child.argument = argument;
          // Skip the bulky tables
          if (name == "cell" || name == "library" || name == "pin" || name == "bus" || name == "ff" ||
              name == "latch" || name == "statetable" || name == "test_cell") {
            parse_body(child, false);
            group.children.push_back(std::move(child));
          } else {
            skip_group();
          }
        } else {
          if (position_ < text_.size() && text_[position_] == ';') position_++;
          group.attributes.emplace_back(name, argument);
        }
      } else if (text_[position_] == ';') {
        position_++;
      } else {
        fail("cannot read Liberty near '" + text_.substr(position_, 40) + "'");
      }
    }
  }

  void skip_group() {
    int depth = 1;
    bool quoted = false;
    while (position_ < text_.size() && depth > 0) {
      char next = text_[position_++];
      if (next == '"') quoted = !quoted;
      if (quoted) continue;
      if (next == '{') depth++;
      if (next == '}') depth--;
    }
  }

  std::string text_;
  size_t position_ = 0;
};

}  // namespace

void Library::read(const std::string& path) {
  std::ifstream stream(path);
  if (!stream) fail("cannot open Liberty " + path);
  std::stringstream buffer;
  buffer << stream.rdbuf();
  Group root = LibertyReader(buffer.str()).read();
  int added = 0;
  for (const Group& library : root.children) {
    if (library.kind != "library") continue;
    for (const Group& cell : library.children) {
      if (cell.kind != "cell") continue;
      CellType type;
      type.name = cell.argument;
      const Group* flop = nullptr;
      bool latch = false;
      std::string gating = cell.attribute("clock_gating_integrated_cell");
      std::map<std::string, std::string> functions;
      std::string gate_pin, test_pin, clock_pin, out_pin;
      bool is_macro = false;
      for (const Group& child : cell.children) {
        if (child.kind == "ff") flop = &child;
        if (child.kind == "latch") latch = true;
        if (child.kind == "bus") is_macro = true;
        if (child.kind != "pin" && child.kind != "bus") continue;
        std::string direction = child.attribute("direction");
        if (direction == "internal") continue;
        if (child.kind == "bus") {
          type.macro_output[child.argument] = direction == "output";
          continue;
        }
        if (direction == "input") type.inputs.push_back(child.argument);
        else if (direction == "output" || direction == "inout") type.outputs.push_back(child.argument);
        else fail("pin " + child.argument + " of " + type.name + " has no direction");
        type.macro_output[child.argument] = direction != "input";
        if (!child.attribute("function").empty()) functions[child.argument] = child.attribute("function");
        if (child.attribute("clock_gate_enable_pin") == "true") gate_pin = child.argument;
        if (child.attribute("clock_gate_test_pin") == "true") test_pin = child.argument;
        if (child.attribute("clock_gate_clock_pin") == "true") clock_pin = child.argument;
      }
      if (is_macro || type.name.rfind("RM_", 0) == 0) {
        type.kind = CELL_MACRO;
      } else if (!gating.empty()) {
        if (gating != "latch_posedge_precontrol" || gate_pin.empty() || test_pin.empty() || clock_pin.empty() ||
            type.outputs.size() != 1)
          continue;
        type.kind = CELL_GATE;
        type.pin_gate = type.input_index(gate_pin);
        type.pin_sce = type.input_index(test_pin);
        type.pin_clk = type.input_index(clock_pin);
      } else if (flop) {
        if (type.outputs.size() != 1 || functions[type.outputs[0]] != flop->argument.substr(0, flop->argument.find(',')))
          continue;
        if (!flop->attribute("preset").empty()) continue;
        type.kind = CELL_FLOP;
        std::string clocked = flop->attribute("clocked_on");
        std::string next = flop->attribute("next_state");
        std::string clear = flop->attribute("clear");
        type.pin_clk = type.input_index(clocked);
        if (type.pin_clk < 0) continue;
        if (!clear.empty()) {
          if (clear.size() < 2 || clear[0] != '!') continue;
          type.pin_reset = type.input_index(clear.substr(1));
          if (type.pin_reset < 0) continue;
        }
        type.pin_d = type.input_index("D");
        type.pin_scd = type.input_index("SCD");
        type.pin_sce = type.input_index("SCE");
        Program program = compile_function(next, type.inputs);
        uint64_t table = truth_table(program, static_cast<int>(type.inputs.size()));
        if (type.pin_scd >= 0 && type.pin_sce >= 0 && type.pin_d >= 0) {
          // Check the next state is the scan multiplexer
          Program mux = compile_function("(SCE*SCD)+(!SCE*D)", type.inputs);
          if (truth_table(mux, static_cast<int>(type.inputs.size())) != table) continue;
          type.scan = true;
        } else {
          Program plain = compile_function("D", type.inputs);
          if (type.pin_d < 0 || truth_table(plain, static_cast<int>(type.inputs.size())) != table) continue;
        }
      } else if (latch) {
        continue;
      } else {
        if (type.outputs.size() != 1 || functions.count(type.outputs[0]) == 0) continue;
        if (type.inputs.size() > 6) continue;
        type.kind = CELL_COMB;
        type.function = compile_function(functions[type.outputs[0]], type.inputs);
        type.table = truth_table(type.function, static_cast<int>(type.inputs.size()));
      }
      cells_[type.name] = type;
      added++;
    }
  }
  if (added == 0) fail("no cells read from " + path);
}

const CellType* Library::find(const std::string& name) const {
  auto found = cells_.find(name);
  return found == cells_.end() ? nullptr : &found->second;
}

// Verilog netlist
namespace {

class Lexer {
 public:
  explicit Lexer(std::string text) : text_(std::move(text)) {}

  bool done() {
    skip();
    return position_ >= text_.size();
  }

  std::string next() {
    skip();
    if (position_ >= text_.size()) return "";
    char first = text_[position_];
    size_t start = position_;
    if (first == '\\') {
      while (position_ < text_.size() && !std::isspace(static_cast<unsigned char>(text_[position_]))) position_++;
      return text_.substr(start + 1, position_ - start - 1);
    }
    if (std::isalnum(static_cast<unsigned char>(first)) || first == '_' || first == '$' || first == '\'') {
      while (position_ < text_.size() && (std::isalnum(static_cast<unsigned char>(text_[position_])) ||
                                          text_[position_] == '_' || text_[position_] == '$' ||
                                          text_[position_] == '\''))
        position_++;
      return text_.substr(start, position_ - start);
    }
    position_++;
    return std::string(1, first);
  }

  std::string peek() {
    size_t saved = position_;
    std::string token = next();
    position_ = saved;
    return token;
  }

  void expect(const std::string& token) {
    std::string found = next();
    if (found != token) fail("netlist: expected '" + token + "', found '" + found + "'");
  }

 private:
  void skip() {
    for (;;) {
      while (position_ < text_.size() && std::isspace(static_cast<unsigned char>(text_[position_]))) position_++;
      if (text_.compare(position_, 2, "//") == 0) {
        size_t end = text_.find('\n', position_);
        position_ = end == std::string::npos ? text_.size() : end + 1;
      } else if (text_.compare(position_, 2, "/*") == 0) {
        size_t end = text_.find("*/", position_ + 2);
        position_ = end == std::string::npos ? text_.size() : end + 2;
      } else {
        return;
      }
    }
  }

  std::string text_;
  size_t position_ = 0;
};

// A net reference: name, name[bit], or a constant
std::vector<std::string> read_reference(Lexer& lexer) {
  std::vector<std::string> bits;
  std::string token = lexer.next();
  if (token == "{") {
    for (;;) {
      auto part = read_reference(lexer);
      bits.insert(bits.end(), part.begin(), part.end());
      std::string separator = lexer.next();
      if (separator == "}") break;
      if (separator != ",") fail("netlist: bad concatenation");
    }
    return bits;
  }
  if (token == "1'b0" || token == "1'b1") return {token};
  if (lexer.peek() == "[") {
    lexer.next();
    std::string index = lexer.next();
    std::string close = lexer.next();
    if (close != "]") fail("netlist: part selects are not read (" + token + ")");
    return {token + "[" + index + "]"};
  }
  return {token};
}

}  // namespace

int Netlist::net(const std::string& name) {
  auto found = net_index_.find(name);
  if (found != net_index_.end()) return found->second;
  int index = static_cast<int>(net_names.size());
  net_names.push_back(name);
  net_index_[name] = index;
  alias_.push_back(index);
  return index;
}

int Netlist::find(int net) {
  while (alias_[net] != net) net = alias_[net] = alias_[alias_[net]];
  return net;
}

void Netlist::read(const std::string& path, const Library& library, const std::string& top) {
  std::ifstream stream(path);
  if (!stream) fail("cannot open netlist " + path);
  std::stringstream buffer;
  buffer << stream.rdbuf();
  std::string text = buffer.str();
  {
    std::string command = "md5sum '" + path + "'";
    FILE* pipe = popen(command.c_str(), "r");
    char sum[64] = {0};
    if (pipe && fscanf(pipe, "%32s", sum) == 1) md5 = sum;
    if (pipe) pclose(pipe);
  }
  Lexer lexer(text);
  const0 = net("1'b0");
  const1 = net("1'b1");

  // Find the top module
  bool found_top = false;
  while (!lexer.done()) {
    std::string token = lexer.next();
    if (token == "module" && lexer.next() == top) {
      found_top = true;
      break;
    }
  }
  if (!found_top) fail("module " + top + " is not in " + path);
  while (lexer.next() != ";") {
  }

  std::vector<std::pair<int, int>> assigns;
  for (;;) {
    std::string token = lexer.next();
    if (token.empty()) fail("netlist ends inside module " + top);
    if (token == "endmodule") break;
    if (token == "input" || token == "output" || token == "wire" || token == "inout") {
      int high = -1, low = -1;
      if (lexer.peek() == "[") {
        lexer.next();
        high = std::stoi(lexer.next());
        lexer.expect(":");
        low = std::stoi(lexer.next());
        lexer.expect("]");
      }
      for (;;) {
        std::string name = lexer.next();
        if (token != "wire") {
          if (high < 0) {
            ports.push_back({name, token == "output", net(name)});
          } else {
            for (int bit = std::min(high, low); bit <= std::max(high, low); bit++) {
              std::string bit_name = name + "[" + std::to_string(bit) + "]";
              ports.push_back({bit_name, token == "output", net(bit_name)});
            }
          }
        }
        std::string separator = lexer.next();
        if (separator == ";") break;
        if (separator != ",") fail("netlist: bad declaration of " + name);
      }
      continue;
    }
    if (token == "assign") {
      auto left = read_reference(lexer);
      lexer.expect("=");
      auto right = read_reference(lexer);
      lexer.expect(";");
      if (left.size() != 1 || right.size() != 1) fail("netlist: wide assign");
      assigns.emplace_back(net(left[0]), net(right[0]));
      continue;
    }

    // Cell instance
    const CellType* type = library.find(token);
    if (!type) fail("netlist: cell " + token + " is not in the Liberty read");
    Instance instance;
    instance.type = type;
    instance.name = lexer.next();
    instance.inputs.assign(type->inputs.size(), -1);
    instance.outputs.assign(type->outputs.size(), -1);
    lexer.expect("(");
    if (lexer.peek() != ")") {
      for (;;) {
        lexer.expect(".");
        std::string pin = lexer.next();
        lexer.expect("(");
        std::vector<std::string> bits;
        if (lexer.peek() != ")") bits = read_reference(lexer);
        lexer.expect(")");
        if (type->kind == CELL_MACRO) {
          auto direction = type->macro_output.find(pin);
          if (direction == type->macro_output.end()) fail("netlist: macro pin " + pin + " is not in its Liberty");
          for (size_t bit = 0; bit < bits.size(); bit++) {
            std::string bit_name = bits.size() == 1 ? pin : pin + "[" + std::to_string(bits.size() - 1 - bit) + "]";
            instance.macro_pins.emplace_back(bit_name, net(bits[bit]) * 2 + (direction->second ? 1 : 0));
          }
        } else if (!bits.empty()) {
          if (bits.size() != 1) fail("netlist: bus on pin " + pin + " of " + instance.name);
          int input = type->input_index(pin), output = type->output_index(pin);
          if (input >= 0) instance.inputs[input] = net(bits[0]);
          else if (output >= 0) instance.outputs[output] = net(bits[0]);
          else fail("netlist: " + type->name + " has no pin " + pin);
        }
        std::string separator = lexer.next();
        if (separator == ")") break;
        if (separator != ",") fail("netlist: bad connection list of " + instance.name);
      }
    } else {
      lexer.next();
    }
    lexer.expect(";");
    instances.push_back(std::move(instance));
  }

  // Merge assigned nets
  for (auto& [left, right] : assigns) {
    int a = find(left), b = find(right);
    if (a != b) alias_[a] = b;
  }
  for (auto& port : ports) port.net = find(port.net);
  for (auto& instance : instances) {
    for (int& pin : instance.inputs)
      if (pin >= 0) pin = find(pin);
    for (int& pin : instance.outputs)
      if (pin >= 0) pin = find(pin);
    for (auto& pin : instance.macro_pins) pin.second = find(pin.second / 2) * 2 + (pin.second & 1);
  }
  const0 = find(const0);
  const1 = find(const1);
}

}  // namespace atpg
