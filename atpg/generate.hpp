// Test generation by satisfiability
#pragma once

#include <cstdint>
#include <utility>
#include <vector>

#include "simulate.hpp"

namespace atpg {

// What a search may use beyond the test protocol
struct Relax {
  bool test_mode = false;      // test_mode free
  bool scan_enable = false;    // scan_en free
  bool resets = false;         // rst_n and presetn free
  bool macro_inputs = false;   // macro input pins observed
  bool macro_outputs = false;  // macro outputs free
  bool syncs = false;          // synchronizer states free, their inputs observed
  bool cut = false;            // every register, latch and macro a cut point: the redundancy test
};

enum SearchResult { SEARCH_FOUND, SEARCH_NONE, SEARCH_ABORTED };

struct Cube {
  uint8_t frame = FRAME_CLK;
  std::vector<std::pair<int, uint8_t>> loads;    // chained flop index, value
  std::vector<std::pair<int, uint8_t>> inputs;   // functional input index, value
};

// A limit on the observations keeps a search small where only a found test matters
SearchResult search(const Model& model, const Fault& fault, Frame frame, const Relax& relax, int conflicts,
                    Cube* cube, size_t observation_limit = 0);

}  // namespace atpg
