// Three-valued logic simulation, fault simulation and CNF extraction for the scan test pattern
// generator. Each value is two words of 64 patterns: bit k of one is set where pattern k is 1,
// bit k of zero where it is 0, and neither where it is unknown.
#include <algorithm>
#include <atomic>
#include <cstdint>
#include <cstring>
#include <thread>
#include <vector>

typedef uint64_t Word;

enum NodeType {
  T_INPUT = 0,  // controllable by the pattern (functional input or scan cell)
  T_X = 1,      // unknown source (macro read data, input left at X)
  T_ZERO = 2,
  T_ONE = 3,
  T_BUF = 4,
  T_NOT = 5,
  T_AND = 6,
  T_OR = 7,
  T_XOR = 8,
  T_MUX = 9,  // fanin: select, input taken at 0, input taken at 1
};

struct Graph {
  int nodes = 0;
  std::vector<uint8_t> type;
  std::vector<int> fanin_start, fanin;
  std::vector<int> fanout_start, fanout;
  std::vector<int> level, order;
  int depth = 0;
  std::vector<int> strobe_of;  // strobe index of a node, or -1
};

static std::vector<Graph*> graphs;

// BUILD
// Returns the graph's handle, or -1 on a combinational loop.
extern "C" int graph_create(int nodes, const uint8_t* type, const int* fanin_start, const int* fanin) {
  Graph* graph = new Graph();
  graph->nodes = nodes;
  graph->type.assign(type, type + nodes);
  graph->fanin_start.assign(fanin_start, fanin_start + nodes + 1);
  graph->fanin.assign(fanin, fanin + fanin_start[nodes]);
  std::vector<int> count(nodes + 1, 0);
  for (int edge = 0; edge < fanin_start[nodes]; edge++) count[fanin[edge] + 1]++;
  for (int node = 0; node < nodes; node++) count[node + 1] += count[node];
  graph->fanout_start = count;
  graph->fanout.assign(fanin_start[nodes], 0);
  std::vector<int> fill(count.begin(), count.end() - 1);
  for (int node = 0; node < nodes; node++)
    for (int edge = fanin_start[node]; edge < fanin_start[node + 1]; edge++)
      graph->fanout[fill[fanin[edge]]++] = node;

  // LEVELS
  std::vector<int> pending(nodes);
  graph->level.assign(nodes, 0);
  std::vector<int> ready;
  for (int node = 0; node < nodes; node++) {
    pending[node] = fanin_start[node + 1] - fanin_start[node];
    if (pending[node] == 0) ready.push_back(node);
  }
  graph->order.clear();
  for (size_t head = 0; head < ready.size(); head++) {
    int node = ready[head];
    graph->order.push_back(node);
    for (int edge = graph->fanout_start[node]; edge < graph->fanout_start[node + 1]; edge++) {
      int next = graph->fanout[edge];
      graph->level[next] = std::max(graph->level[next], graph->level[node] + 1);
      if (--pending[next] == 0) ready.push_back(next);
    }
  }
  if ((int)graph->order.size() != nodes) {
    delete graph;
    return -1;
  }
  for (int node = 0; node < nodes; node++) graph->depth = std::max(graph->depth, graph->level[node] + 1);
  graph->strobe_of.assign(nodes, -1);
  graphs.push_back(graph);
  return (int)graphs.size() - 1;
}

extern "C" void graph_set_strobes(int handle, int count, const int* nodes) {
  Graph* graph = graphs[handle];
  std::fill(graph->strobe_of.begin(), graph->strobe_of.end(), -1);
  for (int index = 0; index < count; index++) graph->strobe_of[nodes[index]] = index;
}

extern "C" int graph_depth(int handle) { return graphs[handle]->depth; }

extern "C" void graph_levels(int handle, int* out) {
  Graph* graph = graphs[handle];
  std::copy(graph->level.begin(), graph->level.end(), out);
}

// EVALUATION
static inline void evaluate(const Graph& graph, int node, const Word* one, const Word* zero, Word& out_one,
                            Word& out_zero) {
  const int* in = &graph.fanin[graph.fanin_start[node]];
  int count = graph.fanin_start[node + 1] - graph.fanin_start[node];
  switch (graph.type[node]) {
    case T_BUF:
      out_one = one[in[0]];
      out_zero = zero[in[0]];
      return;
    case T_NOT:
      out_one = zero[in[0]];
      out_zero = one[in[0]];
      return;
    case T_AND: {
      Word a = ~(Word)0, b = 0;
      for (int k = 0; k < count; k++) {
        a &= one[in[k]];
        b |= zero[in[k]];
      }
      out_one = a;
      out_zero = b;
      return;
    }
    case T_OR: {
      Word a = 0, b = ~(Word)0;
      for (int k = 0; k < count; k++) {
        a |= one[in[k]];
        b &= zero[in[k]];
      }
      out_one = a;
      out_zero = b;
      return;
    }
    case T_XOR: {
      Word a = 0, b = ~(Word)0;  // a: known 1, b: known 0, running over inputs
      for (int k = 0; k < count; k++) {
        Word i1 = one[in[k]], i0 = zero[in[k]];
        Word n1 = (a & i0) | (b & i1);
        Word n0 = (a & i1) | (b & i0);
        a = n1;
        b = n0;
      }
      out_one = a;
      out_zero = b;
      return;
    }
    case T_MUX: {
      Word s1 = one[in[0]], s0 = zero[in[0]];
      Word a1 = one[in[1]], a0 = zero[in[1]], b1 = one[in[2]], b0 = zero[in[2]];
      out_one = (s0 & a1) | (s1 & b1) | (a1 & b1);
      out_zero = (s0 & a0) | (s1 & b0) | (a0 & b0);
      return;
    }
    case T_ZERO:
      out_one = 0;
      out_zero = ~(Word)0;
      return;
    case T_ONE:
      out_one = ~(Word)0;
      out_zero = 0;
      return;
    default:
      return;  // inputs and unknown sources keep what they were given
  }
}

// Values of every node for up to 64 patterns. Inputs and unknown sources are taken from one and
// zero as given, every other node is computed.
extern "C" void simulate(int handle, Word* one, Word* zero) {
  const Graph& graph = *graphs[handle];
  for (int node : graph.order) {
    uint8_t type = graph.type[node];
    if (type == T_INPUT || type == T_X) continue;
    evaluate(graph, node, one, zero, one[node], zero[node]);
  }
}

// FAULT SIMULATION
// A fault forces up to two sites (both frames of a stuck-at fault in a two-frame graph) to a
// value in the patterns of its mask. For a transition fault, the mask is where the launch
// frame's copy of the site holds the initial value.
struct Scratch {
  std::vector<Word> one, zero;
  std::vector<int> stamp, queued;
  std::vector<std::vector<int>> buckets;
  int epoch = 0;
};

struct FaultSpec {
  int site[2];
  int value;
  int condition;  // node whose good value must equal the opposite of value (or -1)
};

static void propagate(const Graph& graph, const Word* good_one, const Word* good_zero, const FaultSpec& fault,
                      Word active, Scratch& scratch, std::vector<int>& touched_strobes) {
  scratch.epoch++;
  int epoch = scratch.epoch;
  touched_strobes.clear();
  int low = graph.depth, high = -1;
  auto schedule = [&](int node) {
    for (int edge = graph.fanout_start[node]; edge < graph.fanout_start[node + 1]; edge++) {
      int next = graph.fanout[edge];
      if (scratch.queued[next] == epoch) continue;
      scratch.queued[next] = epoch;
      int level = graph.level[next];
      scratch.buckets[level].push_back(next);
      low = std::min(low, level);
      high = std::max(high, level);
    }
  };
  auto force = [&](int node, Word& value_one, Word& value_zero) {
    if (node == fault.site[0] || node == fault.site[1]) {
      if (fault.value) {
        value_one |= active;
        value_zero &= ~active;
      } else {
        value_zero |= active;
        value_one &= ~active;
      }
    }
  };
  for (int k = 0; k < 2; k++) {
    int site = fault.site[k];
    if (site < 0) continue;
    Word value_one = good_one[site], value_zero = good_zero[site];
    force(site, value_one, value_zero);
    if (value_one == good_one[site] && value_zero == good_zero[site]) continue;
    scratch.one[site] = value_one;
    scratch.zero[site] = value_zero;
    scratch.stamp[site] = epoch;
    if (graph.strobe_of[site] >= 0) touched_strobes.push_back(site);
    schedule(site);
  }
  // Faulty values read through the stamp, good values elsewhere.
  std::vector<Word> in_one(16), in_zero(16);
  for (int level = low; level <= high; level++) {
    std::vector<int>& bucket = scratch.buckets[level];
    for (size_t index = 0; index < bucket.size(); index++) {
      int node = bucket[index];
      const int* in = &graph.fanin[graph.fanin_start[node]];
      int count = graph.fanin_start[node + 1] - graph.fanin_start[node];
      uint8_t type = graph.type[node];
      Word value_one, value_zero;
      if (type == T_INPUT || type == T_X || type == T_ZERO || type == T_ONE) {
        value_one = good_one[node];
        value_zero = good_zero[node];
      } else {
        // gather
        Word a = 0, b = 0;
        auto get = [&](int source, Word& o, Word& z) {
          if (scratch.stamp[source] == epoch) {
            o = scratch.one[source];
            z = scratch.zero[source];
          } else {
            o = good_one[source];
            z = good_zero[source];
          }
        };
        switch (type) {
          case T_BUF:
            get(in[0], a, b);
            value_one = a;
            value_zero = b;
            break;
          case T_NOT:
            get(in[0], a, b);
            value_one = b;
            value_zero = a;
            break;
          case T_AND: {
            Word o = ~(Word)0, z = 0;
            for (int k = 0; k < count; k++) {
              get(in[k], a, b);
              o &= a;
              z |= b;
            }
            value_one = o;
            value_zero = z;
            break;
          }
          case T_OR: {
            Word o = 0, z = ~(Word)0;
            for (int k = 0; k < count; k++) {
              get(in[k], a, b);
              o |= a;
              z &= b;
            }
            value_one = o;
            value_zero = z;
            break;
          }
          case T_XOR: {
            Word o = 0, z = ~(Word)0;
            for (int k = 0; k < count; k++) {
              get(in[k], a, b);
              Word n1 = (o & b) | (z & a);
              Word n0 = (o & a) | (z & b);
              o = n1;
              z = n0;
            }
            value_one = o;
            value_zero = z;
            break;
          }
          case T_MUX: {
            Word s1, s0, a1, a0, b1, b0;
            get(in[0], s1, s0);
            get(in[1], a1, a0);
            get(in[2], b1, b0);
            value_one = (s0 & a1) | (s1 & b1) | (a1 & b1);
            value_zero = (s0 & a0) | (s1 & b0) | (a0 & b0);
            break;
          }
          default:
            value_one = good_one[node];
            value_zero = good_zero[node];
        }
      }
      force(node, value_one, value_zero);
      if (value_one == good_one[node] && value_zero == good_zero[node]) continue;
      scratch.one[node] = value_one;
      scratch.zero[node] = value_zero;
      scratch.stamp[node] = epoch;
      if (graph.strobe_of[node] >= 0) touched_strobes.push_back(node);
      schedule(node);
    }
    bucket.clear();
  }
}

static void prepare(Scratch& scratch, const Graph& graph) {
  scratch.one.assign(graph.nodes, 0);
  scratch.zero.assign(graph.nodes, 0);
  scratch.stamp.assign(graph.nodes, 0);
  scratch.queued.assign(graph.nodes, 0);
  scratch.buckets.assign(graph.depth + 1, std::vector<int>());
  scratch.epoch = 0;
}

static Word activation(const FaultSpec& fault, const Word* good_one, const Word* good_zero, Word valid) {
  if (fault.condition < 0) return valid;
  // The launch frame must hold the initial value, which is the value the fault keeps.
  return (fault.value ? good_one[fault.condition] : good_zero[fault.condition]) & valid;
}

// For every fault: the patterns (of the valid ones) that detect it, and those that possibly
// detect it (good value known, faulty value unknown at a strobe).
extern "C" void fault_simulate(int handle, const Word* good_one, const Word* good_zero, Word valid, int faults,
                               const int* site0, const int* site1, const int* value, const int* condition,
                               Word* detected, Word* possible, int threads) {
  const Graph& graph = *graphs[handle];
  std::atomic<int> next(0);
  auto work = [&]() {
    Scratch scratch;
    prepare(scratch, graph);
    std::vector<int> touched;
    const int chunk = 64;
    while (true) {
      int start = next.fetch_add(chunk);
      if (start >= faults) break;
      int end = std::min(faults, start + chunk);
      for (int index = start; index < end; index++) {
        FaultSpec fault{{site0[index], site1[index]}, value[index], condition[index]};
        Word active = activation(fault, good_one, good_zero, valid);
        detected[index] = 0;
        possible[index] = 0;
        if (!active) continue;
        propagate(graph, good_one, good_zero, fault, active, scratch, touched);
        Word hard = 0, soft = 0;
        for (int node : touched) {
          Word g1 = good_one[node], g0 = good_zero[node];
          Word f1 = scratch.one[node], f0 = scratch.zero[node];
          hard |= (g1 & f0) | (g0 & f1);
          soft |= (g1 | g0) & ~(f1 | f0);
        }
        detected[index] = hard & valid;
        possible[index] = soft & valid & ~hard;
      }
    }
  };
  std::vector<std::thread> pool;
  for (int k = 0; k < threads; k++) pool.emplace_back(work);
  for (auto& thread : pool) thread.join();
}

// The strobes at which one fault differs (known against known) in one pattern.
extern "C" int fault_strobes(int handle, const Word* good_one, const Word* good_zero, int pattern, int site0,
                             int site1, int value, int condition, int* out, int capacity) {
  const Graph& graph = *graphs[handle];
  Scratch scratch;
  prepare(scratch, graph);
  std::vector<int> touched;
  FaultSpec fault{{site0, site1}, value, condition};
  Word bit = (Word)1 << pattern;
  Word active = activation(fault, good_one, good_zero, bit);
  if (!active) return 0;
  propagate(graph, good_one, good_zero, fault, active, scratch, touched);
  int count = 0;
  for (int node : touched) {
    Word g1 = good_one[node], g0 = good_zero[node];
    Word f1 = scratch.one[node], f0 = scratch.zero[node];
    if ((((g1 & f0) | (g0 & f1)) & bit) && count < capacity) out[count++] = graph.strobe_of[node];
  }
  return count;
}

// CONES
// Marks the fan-out cone of a set of nodes (mark = 1). Returns its size.
extern "C" int fanout_cone(int handle, int count, const int* starts, uint8_t* mark) {
  const Graph& graph = *graphs[handle];
  std::vector<int> stack(starts, starts + count);
  int size = 0;
  for (int k = 0; k < count; k++) {
    if (!mark[starts[k]]) {
      mark[starts[k]] = 1;
      size++;
    }
  }
  while (!stack.empty()) {
    int node = stack.back();
    stack.pop_back();
    for (int edge = graph.fanout_start[node]; edge < graph.fanout_start[node + 1]; edge++) {
      int next = graph.fanout[edge];
      if (mark[next]) continue;
      mark[next] = 1;
      size++;
      stack.push_back(next);
    }
  }
  return size;
}

// Per node, whether any marked sink lies in its fan-out (sinks given as a byte mask).
extern "C" void reaches(int handle, const uint8_t* sink, uint8_t* out) {
  const Graph& graph = *graphs[handle];
  for (int index = graph.nodes - 1; index >= 0; index--) {
    int node = graph.order[index];
    uint8_t hit = sink[node];
    for (int edge = graph.fanout_start[node]; edge < graph.fanout_start[node + 1] && !hit; edge++)
      hit = out[graph.fanout[edge]];
    out[node] = hit;
  }
}

// Whether a node's value can reach a strobe when every constant is applied: a path is cut at a
// gate whose other input holds the controlling constant. Constants come from a simulation in which
// every input and unknown source is unknown (one and zero hold a single pattern in bit 0).
extern "C" void observable_under_constants(int handle, const Word* one, const Word* zero, const uint8_t* sink,
                                           uint8_t* out) {
  const Graph& graph = *graphs[handle];
  auto known = [&](int node, int value) { return value ? (one[node] & 1) : (zero[node] & 1); };
  for (int index = graph.nodes - 1; index >= 0; index--) {
    int node = graph.order[index];
    uint8_t hit = sink[node];
    for (int edge = graph.fanout_start[node]; edge < graph.fanout_start[node + 1] && !hit; edge++) {
      int next = graph.fanout[edge];
      if (!out[next]) continue;
      const int* in = &graph.fanin[graph.fanin_start[next]];
      int count = graph.fanin_start[next + 1] - graph.fanin_start[next];
      bool blocked = false;
      switch (graph.type[next]) {
        case T_AND:
          for (int k = 0; k < count; k++)
            if (in[k] != node && known(in[k], 0)) blocked = true;
          break;
        case T_OR:
          for (int k = 0; k < count; k++)
            if (in[k] != node && known(in[k], 1)) blocked = true;
          break;
        case T_MUX: {
          // A node may feed several inputs of the same multiplexer.
          bool through = false;
          if (in[0] == node && !((known(in[1], 0) && known(in[2], 0)) || (known(in[1], 1) && known(in[2], 1))))
            through = true;
          if (in[1] == node && !known(in[0], 1)) through = true;
          if (in[2] == node && !known(in[0], 0)) through = true;
          blocked = !through;
          break;
        }
        default:
          break;
      }
      if (!blocked) hit = 1;
    }
    out[node] = hit;
  }
}

// CNF
// Clauses for one fault, written as literals ended by 0. Every node of the support has two
// variables (known 1, known 0); nodes of the fault's fan-out cone have two more for the faulty
// circuit. Options: bit 0 leaves unknown sources free, bit 1 leaves fixed inputs free.
// Returns the count of literals written, -1 when no strobe lies in the cone, or minus two less the
// count needed when the buffer is too small. The inputs of the support are listed with their first
// variable, and the unknown sources of the support alone.
struct CnfWriter {
  std::vector<int> literals;
  void clause(std::initializer_list<int> items) {
    for (int item : items) literals.push_back(item);
    literals.push_back(0);
  }
  void clause(const std::vector<int>& items) {
    for (int item : items) literals.push_back(item);
    literals.push_back(0);
  }
};

// out <-> AND(items)
static void define_and(CnfWriter& cnf, int out, const std::vector<int>& items) {
  std::vector<int> big{out};
  for (int item : items) {
    cnf.clause({-out, item});
    big.push_back(-item);
  }
  cnf.clause(big);
}

// out <-> OR(items)
static void define_or(CnfWriter& cnf, int out, const std::vector<int>& items) {
  std::vector<int> big{-out};
  for (int item : items) {
    cnf.clause({out, -item});
    big.push_back(item);
  }
  cnf.clause(big);
}

extern "C" int fault_cnf(int handle, int site0, int site1, int value, int condition, int options,
                         const uint8_t* input_fixed, const uint8_t* extra_sink, int* buffer, int capacity,
                         int* input_nodes, int* input_variables, int* input_count, int* unknown_nodes,
                         int* unknown_count, int* variables) {
  const Graph& graph = *graphs[handle];
  int nodes = graph.nodes;
  static thread_local std::vector<int> cone_mark, support_mark, good, faulty, rank;
  static thread_local int epoch = 0;
  static thread_local int prepared_for = -1;
  if (prepared_for != handle || (int)cone_mark.size() != nodes) {
    cone_mark.assign(nodes, 0);
    support_mark.assign(nodes, 0);
    good.assign(nodes, 0);
    faulty.assign(nodes, 0);
    rank.assign(nodes, 0);
    for (int index = 0; index < nodes; index++) rank[graph.order[index]] = index;
    prepared_for = handle;
    epoch = 0;
  }
  epoch++;
  auto in_cone = [&](int node) { return cone_mark[node] == epoch; };
  auto in_support = [&](int node) { return support_mark[node] == epoch; };

  int starts[2] = {site0, site1};
  std::vector<int> cone_nodes;
  for (int k = 0; k < 2; k++)
    if (starts[k] >= 0 && !in_cone(starts[k])) {
      cone_mark[starts[k]] = epoch;
      cone_nodes.push_back(starts[k]);
    }
  for (size_t head = 0; head < cone_nodes.size(); head++) {
    int node = cone_nodes[head];
    for (int edge = graph.fanout_start[node]; edge < graph.fanout_start[node + 1]; edge++) {
      int next = graph.fanout[edge];
      if (in_cone(next)) continue;
      cone_mark[next] = epoch;
      cone_nodes.push_back(next);
    }
  }
  std::vector<int> strobes;
  for (int node : cone_nodes)
    if (graph.strobe_of[node] >= 0 || (extra_sink && extra_sink[node])) strobes.push_back(node);
  if (strobes.empty()) return -1;

  // SUPPORT
  std::vector<int> support_nodes(cone_nodes.begin(), cone_nodes.end());
  if (condition >= 0 && !in_cone(condition)) support_nodes.push_back(condition);
  for (int node : support_nodes) support_mark[node] = epoch;
  for (size_t head = 0; head < support_nodes.size(); head++) {
    int node = support_nodes[head];
    for (int edge = graph.fanin_start[node]; edge < graph.fanin_start[node + 1]; edge++) {
      int source = graph.fanin[edge];
      if (in_support(source)) continue;
      support_mark[source] = epoch;
      support_nodes.push_back(source);
    }
  }
  auto by_rank = [&](int a, int b) { return rank[a] < rank[b]; };
  std::sort(support_nodes.begin(), support_nodes.end(), by_rank);
  std::sort(cone_nodes.begin(), cone_nodes.end(), by_rank);

  // VARIABLES
  int next_variable = 1;
  int count_inputs = 0, count_unknown = 0;
  for (int node : support_nodes) {
    good[node] = next_variable;
    next_variable += 2;
    if (graph.type[node] == T_INPUT) {
      input_nodes[count_inputs] = node;
      input_variables[count_inputs] = good[node];
      count_inputs++;
    } else if (graph.type[node] == T_X) {
      unknown_nodes[count_unknown++] = node;
    }
  }
  *input_count = count_inputs;
  *unknown_count = count_unknown;
  for (int node : cone_nodes) {
    faulty[node] = next_variable;
    next_variable += 2;
  }

  CnfWriter cnf;
  auto emit = [&](int node, const std::vector<int>& base_of_input, int out) {
    // out: first variable of the node's pair; base_of_input: first variables of its fanins
    int o1 = out, o0 = out + 1;
    int count = (int)base_of_input.size();
    switch (graph.type[node]) {
      case T_BUF:
        cnf.clause({-o1, base_of_input[0]});
        cnf.clause({o1, -base_of_input[0]});
        cnf.clause({-o0, base_of_input[0] + 1});
        cnf.clause({o0, -(base_of_input[0] + 1)});
        break;
      case T_NOT:
        cnf.clause({-o1, base_of_input[0] + 1});
        cnf.clause({o1, -(base_of_input[0] + 1)});
        cnf.clause({-o0, base_of_input[0]});
        cnf.clause({o0, -base_of_input[0]});
        break;
      case T_AND:
      case T_OR: {
        std::vector<int> ones, zeros;
        for (int k = 0; k < count; k++) {
          ones.push_back(base_of_input[k]);
          zeros.push_back(base_of_input[k] + 1);
        }
        if (graph.type[node] == T_AND) {
          define_and(cnf, o1, ones);
          define_or(cnf, o0, zeros);
        } else {
          define_or(cnf, o1, ones);
          define_and(cnf, o0, zeros);
        }
        break;
      }
      case T_XOR: {
        // chained two-input stages
        int a1 = base_of_input[0], a0 = base_of_input[0] + 1;
        for (int k = 1; k < count; k++) {
          int b1 = base_of_input[k], b0 = base_of_input[k] + 1;
          int r1, r0;
          if (k == count - 1) {
            r1 = o1;
            r0 = o0;
          } else {
            r1 = next_variable++;
            r0 = next_variable++;
          }
          int t1 = next_variable++, t2 = next_variable++, t3 = next_variable++, t4 = next_variable++;
          define_and(cnf, t1, {a1, b0});
          define_and(cnf, t2, {a0, b1});
          define_and(cnf, t3, {a1, b1});
          define_and(cnf, t4, {a0, b0});
          define_or(cnf, r1, {t1, t2});
          define_or(cnf, r0, {t3, t4});
          a1 = r1;
          a0 = r0;
        }
        if (count == 1) {
          cnf.clause({-o1, a1});
          cnf.clause({o1, -a1});
          cnf.clause({-o0, a0});
          cnf.clause({o0, -a0});
        }
        break;
      }
      case T_MUX: {
        int s1 = base_of_input[0], s0 = base_of_input[0] + 1;
        int a1 = base_of_input[1], a0 = base_of_input[1] + 1;
        int b1 = base_of_input[2], b0 = base_of_input[2] + 1;
        int t[6];
        for (int k = 0; k < 6; k++) t[k] = next_variable++;
        define_and(cnf, t[0], {s0, a1});
        define_and(cnf, t[1], {s1, b1});
        define_and(cnf, t[2], {a1, b1});
        define_and(cnf, t[3], {s0, a0});
        define_and(cnf, t[4], {s1, b0});
        define_and(cnf, t[5], {a0, b0});
        define_or(cnf, o1, {t[0], t[1], t[2]});
        define_or(cnf, o0, {t[3], t[4], t[5]});
        break;
      }
      case T_ZERO:
        cnf.clause({-o1});
        cnf.clause({o0});
        break;
      case T_ONE:
        cnf.clause({o1});
        cnf.clause({-o0});
        break;
      case T_X:
        if (options & 1) {
          cnf.clause({-o1, -o0});
        } else {
          cnf.clause({-o1});
          cnf.clause({-o0});
        }
        break;
      case T_INPUT:
        cnf.clause({-o1, -o0});
        if (input_fixed[node] == 1 && !(options & 2)) cnf.clause({-o0}), cnf.clause({o1});
        if (input_fixed[node] == 2 && !(options & 2)) cnf.clause({-o1}), cnf.clause({o0});
        break;
    }
  };

  // GOOD CIRCUIT
  std::vector<int> inputs;
  for (int node : support_nodes) {
    inputs.clear();
    for (int edge = graph.fanin_start[node]; edge < graph.fanin_start[node + 1]; edge++)
      inputs.push_back(good[graph.fanin[edge]]);
    emit(node, inputs, good[node]);
  }

  // FAULTY CIRCUIT
  for (int node : cone_nodes) {
    int f1 = faulty[node], f0 = faulty[node] + 1;
    if (node == site0 || node == site1) {
      cnf.clause({value ? f1 : -f1});
      cnf.clause({value ? -f0 : f0});
      continue;
    }
    inputs.clear();
    for (int edge = graph.fanin_start[node]; edge < graph.fanin_start[node + 1]; edge++) {
      int source = graph.fanin[edge];
      inputs.push_back(in_cone(source) ? faulty[source] : good[source]);
    }
    if (graph.type[node] == T_INPUT || graph.type[node] == T_X || graph.type[node] == T_ZERO ||
        graph.type[node] == T_ONE) {
      // sources in the cone only as sites; otherwise equal to the good circuit
      cnf.clause({-f1, good[node]});
      cnf.clause({f1, -good[node]});
      cnf.clause({-f0, good[node] + 1});
      cnf.clause({f0, -(good[node] + 1)});
      continue;
    }
    emit(node, inputs, f1);
  }

  // LAUNCH CONDITION
  if (condition >= 0) cnf.clause({value ? good[condition] : good[condition] + 1});

  // DETECTION
  std::vector<int> any;
  for (int node : strobes) {
    int d = next_variable++;
    int g1 = good[node], g0 = good[node] + 1, f1 = faulty[node], f0 = faulty[node] + 1;
    int a = next_variable++, b = next_variable++;
    cnf.clause({-d, a, b});
    cnf.clause({-a, g1});
    cnf.clause({-a, f0});
    cnf.clause({-b, g0});
    cnf.clause({-b, f1});
    any.push_back(d);
  }
  cnf.clause(any);

  *variables = next_variable - 1;
  if ((int)cnf.literals.size() > capacity) return -2 - (int)cnf.literals.size();
  std::copy(cnf.literals.begin(), cnf.literals.end(), buffer);
  return (int)cnf.literals.size();
}

// REACHABLE VALUES
// Whether each node can be made a known 0 or 1 by some assignment of the inputs, ignoring
// reconvergence, so a node marked unable truly is. Fixed inputs (1 or 2 in fixed) hold their
// value unless bit 1 of options is set; unknown sources stay unknown unless bit 0 is set.
extern "C" void reachable_values(int handle, const uint8_t* fixed, int options, uint8_t* can_zero,
                                 uint8_t* can_one) {
  const Graph& graph = *graphs[handle];
  for (int node : graph.order) {
    const int* in = &graph.fanin[graph.fanin_start[node]];
    int count = graph.fanin_start[node + 1] - graph.fanin_start[node];
    uint8_t zero = 0, one = 0;
    switch (graph.type[node]) {
      case T_INPUT:
        if (fixed[node] == 1 && !(options & 2)) {
          one = 1;
        } else if (fixed[node] == 2 && !(options & 2)) {
          zero = 1;
        } else {
          zero = one = 1;
        }
        break;
      case T_X:
        zero = one = (options & 1) ? 1 : 0;
        break;
      case T_ZERO:
        zero = 1;
        break;
      case T_ONE:
        one = 1;
        break;
      case T_BUF:
        zero = can_zero[in[0]];
        one = can_one[in[0]];
        break;
      case T_NOT:
        zero = can_one[in[0]];
        one = can_zero[in[0]];
        break;
      case T_AND:
        one = 1;
        for (int k = 0; k < count; k++) {
          one &= can_one[in[k]];
          zero |= can_zero[in[k]];
        }
        break;
      case T_OR:
        zero = 1;
        for (int k = 0; k < count; k++) {
          zero &= can_zero[in[k]];
          one |= can_one[in[k]];
        }
        break;
      case T_XOR: {
        uint8_t a0 = can_zero[in[0]], a1 = can_one[in[0]];
        for (int k = 1; k < count; k++) {
          uint8_t b0 = can_zero[in[k]], b1 = can_one[in[k]];
          uint8_t n1 = (a1 & b0) | (a0 & b1);
          uint8_t n0 = (a0 & b0) | (a1 & b1);
          a0 = n0;
          a1 = n1;
        }
        zero = a0;
        one = a1;
        break;
      }
      case T_MUX: {
        uint8_t s0 = can_zero[in[0]], s1 = can_one[in[0]];
        one = (s0 & can_one[in[1]]) | (s1 & can_one[in[2]]) | (can_one[in[1]] & can_one[in[2]]);
        zero = (s0 & can_zero[in[1]]) | (s1 & can_zero[in[2]]) | (can_zero[in[1]] & can_zero[in[2]]);
        break;
      }
    }
    can_zero[node] = zero;
    can_one[node] = one;
  }
}

// Whether a difference at each node can reach a strobe (or an extra sink) through gates whose
// other inputs can take the values that let it pass, by the reachable values above.
extern "C" void reachable_strobes(int handle, const uint8_t* can_zero, const uint8_t* can_one,
                                  const uint8_t* extra_sink, uint8_t* out) {
  const Graph& graph = *graphs[handle];
  for (int index = graph.nodes - 1; index >= 0; index--) {
    int node = graph.order[index];
    uint8_t hit = graph.strobe_of[node] >= 0 || (extra_sink && extra_sink[node]);
    for (int edge = graph.fanout_start[node]; edge < graph.fanout_start[node + 1] && !hit; edge++) {
      int next = graph.fanout[edge];
      if (!out[next]) continue;
      const int* in = &graph.fanin[graph.fanin_start[next]];
      int count = graph.fanin_start[next + 1] - graph.fanin_start[next];
      int uses = 0;
      for (int k = 0; k < count; k++)
        if (in[k] == node) uses++;
      bool pass = true;
      if (uses == 1) {
        switch (graph.type[next]) {
          case T_AND:
            for (int k = 0; k < count; k++)
              if (in[k] != node && !can_one[in[k]]) pass = false;
            break;
          case T_OR:
            for (int k = 0; k < count; k++)
              if (in[k] != node && !can_zero[in[k]]) pass = false;
            break;
          case T_XOR:
            for (int k = 0; k < count; k++)
              if (in[k] != node && !(can_zero[in[k]] | can_one[in[k]])) pass = false;
            break;
          case T_MUX:
            if (in[0] == node)
              pass = (can_zero[in[1]] & can_one[in[2]]) | (can_one[in[1]] & can_zero[in[2]]);
            else if (in[1] == node)
              pass = can_zero[in[0]];
            else
              pass = can_one[in[0]];
            break;
          default:
            break;
        }
      }
      if (pass) hit = 1;
    }
    out[node] = hit;
  }
}

// NEAREST UNKNOWN SOURCE
// Every node gets the label of the unknown source whose breadth-first wave through the fan-out
// reaches it first (-1 when none does). Labels of the sources are given, -1 elsewhere.
extern "C" void nearest_source(int handle, int* label) {
  const Graph& graph = *graphs[handle];
  std::vector<int> queue;
  for (int node = 0; node < graph.nodes; node++)
    if (label[node] >= 0) queue.push_back(node);
  for (size_t head = 0; head < queue.size(); head++) {
    int node = queue[head];
    for (int edge = graph.fanout_start[node]; edge < graph.fanout_start[node + 1]; edge++) {
      int next = graph.fanout[edge];
      if (label[next] >= 0) continue;
      label[next] = label[node];
      queue.push_back(next);
    }
  }
}
