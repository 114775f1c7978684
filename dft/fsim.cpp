#include <cadical.hpp>

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <queue>
#include <stdexcept>
#include <string>
#include <thread>
#include <vector>

using Word = uint64_t;

enum Op : uint8_t { CONST0, CONST1, CONSTX, INPUT, BUF, NOT, AND, OR, XOR, MUX };

struct Reader {
    FILE *file;
    explicit Reader(const char *path) {
        file = std::fopen(path, "rb");
        if (!file) throw std::runtime_error(std::string("cannot open ") + path);
    }
    ~Reader() { std::fclose(file); }
    template <typename T> std::vector<T> read(size_t count) {
        std::vector<T> data(count);
        if (count && std::fread(data.data(), sizeof(T), count, file) != count)
            throw std::runtime_error("file ends early");
        return data;
    }
    int32_t integer() { return read<int32_t>(1)[0]; }
};

struct Writer {
    FILE *file;
    explicit Writer(const char *path) {
        file = std::fopen(path, "wb");
        if (!file) throw std::runtime_error(std::string("cannot write ") + path);
    }
    ~Writer() { std::fclose(file); }
    template <typename T> void write(const std::vector<T> &data) {
        if (!data.empty() && std::fwrite(data.data(), sizeof(T), data.size(), file) != data.size())
            throw std::runtime_error("write failed");
    }
};

struct Circuit {
    int count = 0;
    std::vector<uint8_t> op;
    std::vector<int32_t> fanin;
    std::vector<int32_t> fanout_start;
    std::vector<int32_t> fanout;

    void load(const char *path) {
        Reader reader(path);
        count = reader.integer();
        op = reader.read<uint8_t>(count);
        fanin = reader.read<int32_t>(3 * (size_t)count);
        std::vector<int32_t> degree(count + 1, 0);
        for (int node = 0; node < count; ++node)
            for (int k = 0; k < 3; ++k) {
                int source = fanin[3 * node + k];
                if (source >= node) throw std::runtime_error("model is not in topological order");
                if (source >= 0) degree[source + 1]++;
            }
        for (int node = 0; node < count; ++node) degree[node + 1] += degree[node];
        fanout_start = degree;
        fanout.assign(degree[count], 0);
        std::vector<int32_t> fill(degree.begin(), degree.end() - 1);
        for (int node = 0; node < count; ++node)
            for (int k = 0; k < 3; ++k) {
                int source = fanin[3 * node + k];
                if (source >= 0) fanout[fill[source]++] = node;
            }
    }
};

// two rails per value: one holds the patterns where the value is 1, zero where it is 0,
// and a pattern in neither is X
static inline void evaluate(uint8_t op, Word a1, Word a0, Word b1, Word b0, Word c1, Word c0,
                            Word &one, Word &zero) {
    switch (op) {
    case CONST0: one = 0; zero = ~Word(0); break;
    case CONST1: one = ~Word(0); zero = 0; break;
    case CONSTX: one = 0; zero = 0; break;
    case BUF: one = a1; zero = a0; break;
    case NOT: one = a0; zero = a1; break;
    case AND: one = a1 & b1; zero = a0 | b0; break;
    case OR: one = a1 | b1; zero = a0 & b0; break;
    case XOR: one = (a1 & b0) | (a0 & b1); zero = (a1 & b1) | (a0 & b0); break;
    case MUX:
        one = (a1 & b1) | (a0 & c1) | (b1 & c1);
        zero = (a1 & b0) | (a0 & c0) | (b0 & c0);
        break;
    default: break;
    }
}

struct Faults {
    std::vector<int32_t> start;
    std::vector<int32_t> node;
    std::vector<uint8_t> value;
    int count() const { return (int)start.size() - 1; }

    void load(Reader &reader) {
        int faults = reader.integer();
        start = reader.read<int32_t>(faults + 1);
        node = reader.read<int32_t>(start.back());
        value = reader.read<uint8_t>(start.back());
    }
};

struct Simulator {
    const Circuit &circuit;
    std::vector<Word> one, zero;
    explicit Simulator(const Circuit &c) : circuit(c), one(c.count), zero(c.count) {}

    void run(const std::vector<int32_t> &inputs, const std::vector<Word> &in_one,
             const std::vector<Word> &in_zero) {
        for (size_t k = 0; k < inputs.size(); ++k) {
            one[inputs[k]] = in_one[k];
            zero[inputs[k]] = in_zero[k];
        }
        const int32_t *fanin = circuit.fanin.data();
        for (int node = 0; node < circuit.count; ++node) {
            uint8_t op = circuit.op[node];
            if (op == INPUT) continue;
            int a = fanin[3 * node], b = fanin[3 * node + 1], c = fanin[3 * node + 2];
            evaluate(op, a >= 0 ? one[a] : 0, a >= 0 ? zero[a] : 0, b >= 0 ? one[b] : 0,
                     b >= 0 ? zero[b] : 0, c >= 0 ? one[c] : 0, c >= 0 ? zero[c] : 0, one[node],
                     zero[node]);
        }
    }
};

// event-driven propagation of one fault against the good values of a block
struct FaultWorker {
    const Circuit &circuit;
    const std::vector<Word> &good_one, &good_zero;
    const std::vector<uint8_t> &observed;
    std::vector<Word> one, zero;
    std::vector<uint32_t> stamp, queued, forced;
    uint32_t epoch = 0;
    std::priority_queue<int32_t, std::vector<int32_t>, std::greater<int32_t>> heap;

    FaultWorker(const Circuit &c, const std::vector<Word> &g1, const std::vector<Word> &g0,
                const std::vector<uint8_t> &obs)
        : circuit(c), good_one(g1), good_zero(g0), observed(obs), one(c.count), zero(c.count),
          stamp(c.count, 0), queued(c.count, 0), forced(c.count, 0) {}

    Word value_one(int node) const { return stamp[node] == epoch ? one[node] : good_one[node]; }
    Word value_zero(int node) const { return stamp[node] == epoch ? zero[node] : good_zero[node]; }

    void schedule_fanout(int node) {
        for (int k = circuit.fanout_start[node]; k < circuit.fanout_start[node + 1]; ++k) {
            int target = circuit.fanout[k];
            if (queued[target] != epoch && forced[target] != epoch) {
                queued[target] = epoch;
                heap.push(target);
            }
        }
    }

    Word check(int node) const {
        if (!observed[node]) return 0;
        return (good_one[node] & zero[node]) | (good_zero[node] & one[node]);
    }

    Word simulate(const Faults &faults, int fault) {
        ++epoch;
        Word detected = 0;
        for (int k = faults.start[fault]; k < faults.start[fault + 1]; ++k) {
            int node = faults.node[k];
            forced[node] = epoch;
            Word f1 = faults.value[k] ? ~Word(0) : 0;
            Word f0 = ~f1;
            if (f1 == good_one[node] && f0 == good_zero[node]) continue;
            one[node] = f1;
            zero[node] = f0;
            stamp[node] = epoch;
            detected |= check(node);
            schedule_fanout(node);
        }
        const int32_t *fanin = circuit.fanin.data();
        while (!heap.empty()) {
            int node = heap.top();
            heap.pop();
            int a = fanin[3 * node], b = fanin[3 * node + 1], c = fanin[3 * node + 2];
            Word f1 = 0, f0 = 0;
            evaluate(circuit.op[node], a >= 0 ? value_one(a) : 0, a >= 0 ? value_zero(a) : 0,
                     b >= 0 ? value_one(b) : 0, b >= 0 ? value_zero(b) : 0,
                     c >= 0 ? value_one(c) : 0, c >= 0 ? value_zero(c) : 0, f1, f0);
            if (f1 == good_one[node] && f0 == good_zero[node]) continue;
            one[node] = f1;
            zero[node] = f0;
            stamp[node] = epoch;
            detected |= check(node);
            schedule_fanout(node);
        }
        return detected;
    }
};

static void pack_block(const std::vector<uint8_t> &values, int nin, int first, int count,
                       std::vector<Word> &in_one, std::vector<Word> &in_zero) {
    std::fill(in_one.begin(), in_one.end(), 0);
    std::fill(in_zero.begin(), in_zero.end(), 0);
    for (int p = 0; p < count; ++p) {
        const uint8_t *row = &values[(size_t)(first + p) * nin];
        Word bit = Word(1) << p;
        for (int k = 0; k < nin; ++k) {
            if (row[k] == 1) in_one[k] |= bit;
            else if (row[k] == 0) in_zero[k] |= bit;
        }
    }
}

static int trace_x(const Circuit &circuit, const Simulator &good, int node, Word bit,
                   const std::vector<int32_t> &input_index) {
    while (circuit.op[node] != INPUT) {
        if (circuit.op[node] == CONSTX) return -2 - node;
        int next = -1;
        for (int k = 0; k < 3; ++k) {
            int source = circuit.fanin[3 * node + k];
            if (source < 0) continue;
            if (!((good.one[source] | good.zero[source]) & bit)) {
                next = source;
                break;
            }
        }
        if (next < 0) return -1;
        node = next;
    }
    return input_index[node];
}

static int fsim_command(const char *model_path, const char *job_path, const char *result_path,
                        int threads) {
    Circuit circuit;
    circuit.load(model_path);
    Reader reader(job_path);
    int nin = reader.integer();
    std::vector<int32_t> inputs = reader.read<int32_t>(nin);
    int nobs = reader.integer();
    std::vector<int32_t> obs = reader.read<int32_t>(nobs);
    int patterns = reader.integer();
    std::vector<uint8_t> values = reader.read<uint8_t>((size_t)patterns * nin);
    Faults faults;
    faults.load(reader);
    std::vector<uint8_t> active = reader.read<uint8_t>(faults.count());
    int want_causes = reader.integer();

    std::vector<uint8_t> observed(circuit.count, 0);
    for (int node : obs) observed[node] = 1;
    std::vector<int32_t> input_index(circuit.count, -1);
    for (int k = 0; k < nin; ++k) input_index[inputs[k]] = k;

    std::vector<int32_t> first(faults.count(), -1);
    std::vector<uint8_t> good_values((size_t)patterns * nobs, 2);
    std::vector<int32_t> causes(want_causes ? (size_t)patterns * nobs : 0, -1);
    Simulator good(circuit);
    std::vector<Word> in_one(nin), in_zero(nin);
    std::vector<int> pending;
    for (int f = 0; f < faults.count(); ++f)
        if (active[f]) pending.push_back(f);

    std::vector<FaultWorker *> workers;
    for (int t = 0; t < threads; ++t)
        workers.push_back(new FaultWorker(circuit, good.one, good.zero, observed));

    for (int base = 0; base < patterns; base += 64) {
        int count = std::min(64, patterns - base);
        Word valid = count == 64 ? ~Word(0) : ((Word(1) << count) - 1);
        pack_block(values, nin, base, count, in_one, in_zero);
        good.run(inputs, in_one, in_zero);
        for (int k = 0; k < nobs; ++k) {
            int node = obs[k];
            for (int p = 0; p < count; ++p) {
                Word bit = Word(1) << p;
                uint8_t v = (good.one[node] & bit) ? 1 : (good.zero[node] & bit) ? 0 : 2;
                good_values[(size_t)(base + p) * nobs + k] = v;
                if (v == 2 && want_causes)
                    causes[(size_t)(base + p) * nobs + k] = trace_x(circuit, good, node, bit, input_index);
            }
        }
        if (pending.empty()) continue;
        std::vector<Word> result(pending.size(), 0);
        std::vector<std::thread> pool;
        for (int t = 0; t < threads; ++t) {
            pool.emplace_back([&, t]() {
                for (size_t k = t; k < pending.size(); k += threads)
                    result[k] = workers[t]->simulate(faults, pending[k]) & valid;
            });
        }
        for (auto &thread : pool) thread.join();
        std::vector<int> remaining;
        for (size_t k = 0; k < pending.size(); ++k) {
            if (result[k]) first[pending[k]] = base + __builtin_ctzll(result[k]);
            else remaining.push_back(pending[k]);
        }
        pending.swap(remaining);
    }
    for (auto *worker : workers) delete worker;
    Writer writer(result_path);
    writer.write(first);
    writer.write(good_values);
    writer.write(causes);
    return 0;
}

// four words side by side, so that one pass of the cycle loop carries 256 faults
constexpr int WIDE = 4;
struct Wide {
    Word w[WIDE];
};

static inline void evaluate_wide(uint8_t op, const Wide &a1, const Wide &a0, const Wide &b1, const Wide &b0,
                                 const Wide &c1, const Wide &c0, Wide &one, Wide &zero) {
    switch (op) {
    case CONST0:
        for (int k = 0; k < WIDE; ++k) { one.w[k] = 0; zero.w[k] = ~Word(0); }
        break;
    case CONST1:
        for (int k = 0; k < WIDE; ++k) { one.w[k] = ~Word(0); zero.w[k] = 0; }
        break;
    case CONSTX:
        for (int k = 0; k < WIDE; ++k) { one.w[k] = 0; zero.w[k] = 0; }
        break;
    case BUF:
        one = a1;
        zero = a0;
        break;
    case NOT:
        one = a0;
        zero = a1;
        break;
    case AND:
        for (int k = 0; k < WIDE; ++k) { one.w[k] = a1.w[k] & b1.w[k]; zero.w[k] = a0.w[k] | b0.w[k]; }
        break;
    case OR:
        for (int k = 0; k < WIDE; ++k) { one.w[k] = a1.w[k] | b1.w[k]; zero.w[k] = a0.w[k] & b0.w[k]; }
        break;
    case XOR:
        for (int k = 0; k < WIDE; ++k) {
            one.w[k] = (a1.w[k] & b0.w[k]) | (a0.w[k] & b1.w[k]);
            zero.w[k] = (a1.w[k] & b1.w[k]) | (a0.w[k] & b0.w[k]);
        }
        break;
    case MUX:
        for (int k = 0; k < WIDE; ++k) {
            one.w[k] = (a1.w[k] & b1.w[k]) | (a0.w[k] & c1.w[k]) | (b1.w[k] & c1.w[k]);
            zero.w[k] = (a1.w[k] & b0.w[k]) | (a0.w[k] & c0.w[k]) | (b0.w[k] & c0.w[k]);
        }
        break;
    default: break;
    }
}

// cycle simulation of shift cycles, one fault per bit of the word; only the listed nodes
// are evaluated and the cut nodes stay X
static int chain_command(const char *model_path, const char *job_path, const char *result_path,
                         int threads) {
    Circuit circuit;
    circuit.load(model_path);
    Reader reader(job_path);
    int nin = reader.integer();
    std::vector<int32_t> inputs = reader.read<int32_t>(nin);
    int nstate = reader.integer();
    std::vector<int32_t> state_input = reader.read<int32_t>(nstate);
    std::vector<int32_t> state_next = reader.read<int32_t>(nstate);
    int nstrobe = reader.integer();
    std::vector<int32_t> strobe = reader.read<int32_t>(nstrobe);
    int cycles = reader.integer();
    std::vector<uint8_t> values = reader.read<uint8_t>((size_t)cycles * nin);
    std::vector<uint8_t> strobed = reader.read<uint8_t>((size_t)cycles * nstrobe);
    int nactive = reader.integer();
    std::vector<int32_t> active = reader.read<int32_t>(nactive);
    int ncut = reader.integer();
    std::vector<int32_t> cut = reader.read<int32_t>(ncut);
    Faults faults;
    faults.load(reader);
    int initial = reader.integer();

    for (int k = 1; k < nactive; ++k)
        if (active[k] <= active[k - 1]) throw std::runtime_error("active nodes are not sorted");

    // the active nodes renumbered in order, so that the cycle loop walks dense arrays
    std::vector<int32_t> local(circuit.count, -1);
    for (int k = 0; k < nactive; ++k) local[active[k]] = k;
    std::vector<uint8_t> local_op(nactive);
    std::vector<int32_t> local_fanin(3 * (size_t)nactive, -1);
    {
        std::vector<uint8_t> is_cut(circuit.count, 0);
        for (int node : cut) is_cut[node] = 1;
        for (int k = 0; k < nactive; ++k) {
            int node = active[k];
            local_op[k] = is_cut[node] ? CONSTX : circuit.op[node];
            if (is_cut[node]) continue;
            for (int j = 0; j < 3; ++j) {
                int source = circuit.fanin[3 * node + j];
                if (source < 0) continue;
                if (local[source] < 0) throw std::runtime_error("active node reads an inactive node");
                local_fanin[3 * (size_t)k + j] = local[source];
            }
        }
    }
    std::vector<int32_t> local_input_column, local_input;
    for (int k = 0; k < nin; ++k) {
        if (local[inputs[k]] < 0) continue;
        local_input_column.push_back(k);
        local_input.push_back(local[inputs[k]]);
    }
    std::vector<uint8_t> is_state(nactive, 0);
    for (auto &node : state_input) {
        if (local[node] < 0) throw std::runtime_error("a flop state is outside the active nodes");
        node = local[node];
        is_state[node] = 1;
    }
    for (auto &node : state_next) {
        if (local[node] < 0) throw std::runtime_error("a flop next state is outside the active nodes");
        node = local[node];
    }
    for (auto &node : strobe) {
        if (local[node] < 0) throw std::runtime_error("a strobe is outside the active nodes");
        node = local[node];
    }

    std::vector<Word> good_one((size_t)cycles * nstrobe, 0), good_zero((size_t)cycles * nstrobe, 0);

    // returns the lanes that differ definitely from the good strobes
    auto run = [&](const std::vector<int> &lanes, std::vector<Word> &one, std::vector<Word> &zero,
                   bool record) -> Word {
        std::vector<int32_t> forced_node;
        std::vector<Word> forced_one, forced_zero;
        {
            std::vector<std::pair<int32_t, std::pair<Word, Word>>> list;
            for (size_t lane = 0; lane < lanes.size(); ++lane) {
                int f = lanes[lane];
                for (int k = faults.start[f]; k < faults.start[f + 1]; ++k) {
                    Word bit = Word(1) << lane;
                    int node = local[faults.node[k]];
                    if (node < 0) continue;
                    list.push_back({node, {faults.value[k] ? bit : 0, faults.value[k] ? 0 : bit}});
                }
            }
            std::sort(list.begin(), list.end(), [](const auto &x, const auto &y) { return x.first < y.first; });
            for (auto &item : list) {
                if (!forced_node.empty() && forced_node.back() == item.first) {
                    forced_one.back() |= item.second.first;
                    forced_zero.back() |= item.second.second;
                } else {
                    forced_node.push_back(item.first);
                    forced_one.push_back(item.second.first);
                    forced_zero.push_back(item.second.second);
                }
            }
        }
        Word all = lanes.size() == 64 ? ~Word(0) : ((Word(1) << lanes.size()) - 1);
        Word found = 0;
        // the faulty machines start from X, or from all 0 or all 1 where the caller asks,
        // since a flop that a fault keeps from shifting shows its first state throughout
        Word start_one = (!record && initial == 1) ? ~Word(0) : 0;
        Word start_zero = (!record && initial == 0) ? ~Word(0) : 0;
        std::vector<Word> state_one(nstate, start_one), state_zero(nstate, start_zero);
        const int32_t *fanin = local_fanin.data();
        const uint8_t *ops = local_op.data();
        for (int cycle = 0; cycle < cycles; ++cycle) {
            const uint8_t *row = &values[(size_t)cycle * nin];
            for (size_t k = 0; k < local_input.size(); ++k) {
                int node = local_input[k];
                if (is_state[node]) continue;
                uint8_t v = row[local_input_column[k]];
                one[node] = v == 1 ? ~Word(0) : 0;
                zero[node] = v == 0 ? ~Word(0) : 0;
            }
            for (int k = 0; k < nstate; ++k) {
                one[state_input[k]] = state_one[k];
                zero[state_input[k]] = state_zero[k];
            }
            size_t next_forced = 0;
            for (int node = 0; node < nactive; ++node) {
                uint8_t op = ops[node];
                if (op != INPUT) {
                    int a = fanin[3 * node], b = fanin[3 * node + 1], c = fanin[3 * node + 2];
                    evaluate(op, a >= 0 ? one[a] : 0, a >= 0 ? zero[a] : 0, b >= 0 ? one[b] : 0,
                             b >= 0 ? zero[b] : 0, c >= 0 ? one[c] : 0, c >= 0 ? zero[c] : 0,
                             one[node], zero[node]);
                }
                if (next_forced < forced_node.size() && forced_node[next_forced] == node) {
                    Word mask = forced_one[next_forced] | forced_zero[next_forced];
                    one[node] = (one[node] & ~mask) | forced_one[next_forced];
                    zero[node] = (zero[node] & ~mask) | forced_zero[next_forced];
                    ++next_forced;
                }
            }
            for (int k = 0; k < nstrobe; ++k) {
                size_t i = (size_t)cycle * nstrobe + k;
                if (record) {
                    good_one[i] = one[strobe[k]];
                    good_zero[i] = zero[strobe[k]];
                } else if (strobed[i]) {
                    if (good_one[i] & 1) found |= zero[strobe[k]];
                    else if (good_zero[i] & 1) found |= one[strobe[k]];
                }
            }
            if (!record && (found & all) == all) break;
            for (int k = 0; k < nstate; ++k) {
                state_one[k] = one[state_next[k]];
                state_zero[k] = zero[state_next[k]];
            }
        }
        return found & all;
    };

    {
        std::vector<Word> one(nactive), zero(nactive);
        run({}, one, zero, true);
    }

    // the same cycles with one fault in each of 256 lanes; lane l is bit l % 64 of word l / 64
    const int width = 64 * WIDE;
    auto run_wide = [&](const std::vector<int> &lanes, std::vector<Wide> &one, std::vector<Wide> &zero,
                        std::vector<uint8_t> &found_lane) {
        std::vector<std::pair<int32_t, std::pair<int, uint8_t>>> list;
        for (size_t lane = 0; lane < lanes.size(); ++lane) {
            int f = lanes[lane];
            for (int k = faults.start[f]; k < faults.start[f + 1]; ++k) {
                int node = local[faults.node[k]];
                if (node < 0) continue;
                list.push_back({node, {(int)lane, faults.value[k]}});
            }
        }
        std::sort(list.begin(), list.end());
        std::vector<int32_t> forced_node;
        std::vector<Wide> forced_one, forced_zero;
        for (auto &item : list) {
            if (forced_node.empty() || forced_node.back() != item.first) {
                forced_node.push_back(item.first);
                forced_one.push_back(Wide{});
                forced_zero.push_back(Wide{});
            }
            int lane = item.second.first;
            Word bit = Word(1) << (lane % 64);
            if (item.second.second) forced_one.back().w[lane / 64] |= bit;
            else forced_zero.back().w[lane / 64] |= bit;
        }
        Wide all{}, found{};
        for (size_t lane = 0; lane < lanes.size(); ++lane) all.w[lane / 64] |= Word(1) << (lane % 64);
        Wide start_one{}, start_zero{};
        for (int k = 0; k < WIDE; ++k) {
            start_one.w[k] = initial == 1 ? ~Word(0) : 0;
            start_zero.w[k] = initial == 0 ? ~Word(0) : 0;
        }
        std::vector<Wide> state_one(nstate, start_one), state_zero(nstate, start_zero);
        const int32_t *fanin = local_fanin.data();
        const uint8_t *ops = local_op.data();
        Wide none{};
        for (int cycle = 0; cycle < cycles; ++cycle) {
            const uint8_t *row = &values[(size_t)cycle * nin];
            for (size_t k = 0; k < local_input.size(); ++k) {
                int node = local_input[k];
                if (is_state[node]) continue;
                uint8_t v = row[local_input_column[k]];
                for (int j = 0; j < WIDE; ++j) {
                    one[node].w[j] = v == 1 ? ~Word(0) : 0;
                    zero[node].w[j] = v == 0 ? ~Word(0) : 0;
                }
            }
            for (int k = 0; k < nstate; ++k) {
                one[state_input[k]] = state_one[k];
                zero[state_input[k]] = state_zero[k];
            }
            size_t next_forced = 0;
            for (int node = 0; node < nactive; ++node) {
                uint8_t op = ops[node];
                if (op != INPUT) {
                    int a = fanin[3 * node], b = fanin[3 * node + 1], c = fanin[3 * node + 2];
                    evaluate_wide(op, a >= 0 ? one[a] : none, a >= 0 ? zero[a] : none, b >= 0 ? one[b] : none,
                                  b >= 0 ? zero[b] : none, c >= 0 ? one[c] : none, c >= 0 ? zero[c] : none,
                                  one[node], zero[node]);
                }
                if (next_forced < forced_node.size() && forced_node[next_forced] == node) {
                    for (int j = 0; j < WIDE; ++j) {
                        Word mask = forced_one[next_forced].w[j] | forced_zero[next_forced].w[j];
                        one[node].w[j] = (one[node].w[j] & ~mask) | forced_one[next_forced].w[j];
                        zero[node].w[j] = (zero[node].w[j] & ~mask) | forced_zero[next_forced].w[j];
                    }
                    ++next_forced;
                }
            }
            bool done = true;
            for (int k = 0; k < nstrobe; ++k) {
                size_t i = (size_t)cycle * nstrobe + k;
                if (!strobed[i]) continue;
                for (int j = 0; j < WIDE; ++j) {
                    if (good_one[i] & 1) found.w[j] |= zero[strobe[k]].w[j];
                    else if (good_zero[i] & 1) found.w[j] |= one[strobe[k]].w[j];
                }
            }
            for (int j = 0; j < WIDE; ++j)
                if ((found.w[j] & all.w[j]) != all.w[j]) done = false;
            if (done) break;
            for (int k = 0; k < nstate; ++k) {
                state_one[k] = one[state_next[k]];
                state_zero[k] = zero[state_next[k]];
            }
        }
        for (size_t lane = 0; lane < lanes.size(); ++lane)
            found_lane[lane] = (found.w[lane / 64] >> (lane % 64)) & 1;
    };

    int total = faults.count();
    std::vector<int32_t> detected(total, -1);
    int groups = (total + width - 1) / width;
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; ++t) {
        pool.emplace_back([&, t]() {
            std::vector<Wide> one(nactive), zero(nactive);
            std::vector<uint8_t> found(width);
            for (int g = t; g < groups; g += threads) {
                std::vector<int> lanes;
                for (int f = g * width; f < std::min(total, g * width + width); ++f) lanes.push_back(f);
                run_wide(lanes, one, zero, found);
                for (size_t lane = 0; lane < lanes.size(); ++lane)
                    if (found[lane]) detected[lanes[lane]] = 1;
            }
        });
    }
    for (auto &thread : pool) thread.join();
    Writer writer(result_path);
    writer.write(detected);
    std::vector<uint8_t> good_strobes((size_t)cycles * nstrobe);
    for (size_t i = 0; i < good_strobes.size(); ++i)
        good_strobes[i] = (good_one[i] & 1) ? 1 : (good_zero[i] & 1) ? 0 : 2;
    writer.write(good_strobes);
    return 0;
}


// test generation and proofs by SAT on the dual-rail encoding of the frame, one fault at a
// time on the cone that can observe it
struct SearchMode {
    std::vector<uint8_t> constraint;  // 0 free, 1 fixed 0, 2 fixed 1, 3 X
    std::vector<int32_t> observed;
    int32_t relaxes = -1;  // a mode that differs from this one only by freeing its X inputs
};

struct Search {
    const Circuit &circuit;
    const std::vector<int32_t> &input_index;
    std::vector<uint32_t> cone_stamp, support_stamp;
    std::vector<int32_t> good1, good0, bad1, bad0;
    uint32_t epoch = 0;
    CaDiCaL::Solver *solver = nullptr;
    int next_var = 0;
    int truth = 0;
    std::vector<int32_t> stack, cone, support, points;
    bool reads_unknown = false;

    Search(const Circuit &c, const std::vector<int32_t> &index)
        : circuit(c), input_index(index), cone_stamp(c.count, 0), support_stamp(c.count, 0),
          good1(c.count), good0(c.count), bad1(c.count), bad0(c.count) {}

    int fresh() { return ++next_var; }
    void clause(std::initializer_list<int> literals) {
        for (int literal : literals) solver->add(literal);
        solver->add(0);
    }
    int conjunction(int x, int y) {
        if (x == -truth || y == -truth) return -truth;
        if (x == truth) return y;
        if (y == truth) return x;
        if (x == y) return x;
        if (x == -y) return -truth;
        int z = fresh();
        clause({-z, x});
        clause({-z, y});
        clause({z, -x, -y});
        return z;
    }
    int disjunction(int x, int y) { return -conjunction(-x, -y); }

    void encode(int node, int a1, int a0, int b1, int b0, int c1, int c0, int &one, int &zero) {
        switch (circuit.op[node]) {
        case CONST0: one = -truth; zero = truth; break;
        case CONST1: one = truth; zero = -truth; break;
        case CONSTX: one = -truth; zero = -truth; break;
        case BUF: one = a1; zero = a0; break;
        case NOT: one = a0; zero = a1; break;
        case AND: one = conjunction(a1, b1); zero = disjunction(a0, b0); break;
        case OR: one = disjunction(a1, b1); zero = conjunction(a0, b0); break;
        case XOR:
            one = disjunction(conjunction(a1, b0), conjunction(a0, b1));
            zero = disjunction(conjunction(a1, b1), conjunction(a0, b0));
            break;
        case MUX:
            one = disjunction(disjunction(conjunction(a1, b1), conjunction(a0, c1)), conjunction(b1, c1));
            zero = disjunction(disjunction(conjunction(a1, b0), conjunction(a0, c0)), conjunction(b0, c0));
            break;
        default: throw std::runtime_error("unknown operation");
        }
    }

    // 10: a cube in cube_inputs/cube_values, 20: no pattern, 0: limit reached
    int run(const Faults &faults, int fault, const SearchMode &mode, const std::vector<uint8_t> &is_observed,
            long conflicts, std::vector<int32_t> &cube_inputs, std::vector<uint8_t> &cube_values,
            const int32_t *local = nullptr, int nlocal = 0) {
        ++epoch;
        cube_inputs.clear();
        cube_values.clear();
        const int32_t *fanin = circuit.fanin.data();
        cone.clear();
        stack.clear();
        std::vector<std::pair<int, int>> forced;
        for (int k = faults.start[fault]; k < faults.start[fault + 1]; ++k) {
            forced.push_back({faults.node[k], faults.value[k]});
            stack.push_back(faults.node[k]);
        }
        points.clear();
        while (!stack.empty()) {
            int node = stack.back();
            stack.pop_back();
            if (cone_stamp[node] == epoch) continue;
            cone_stamp[node] = epoch;
            cone.push_back(node);
            if (local) {
                for (int k = 0; k < nlocal; ++k)
                    if (local[k] == node) points.push_back(node);
            } else if (is_observed[node]) {
                points.push_back(node);
            }
            for (int k = circuit.fanout_start[node]; k < circuit.fanout_start[node + 1]; ++k)
                stack.push_back(circuit.fanout[k]);
        }
        reads_unknown = false;
        if (points.empty()) return 20;
        support.clear();
        stack.assign(points.begin(), points.end());
        while (!stack.empty()) {
            int node = stack.back();
            stack.pop_back();
            if (support_stamp[node] == epoch) continue;
            support_stamp[node] = epoch;
            support.push_back(node);
            for (int k = 0; k < 3; ++k)
                if (fanin[3 * node + k] >= 0) stack.push_back(fanin[3 * node + k]);
        }
        std::sort(support.begin(), support.end());
        std::sort(points.begin(), points.end());

        delete solver;
        solver = new CaDiCaL::Solver;
        solver->set("quiet", 1);
        next_var = 0;
        truth = fresh();
        clause({truth});
        for (int node : support) {
            int a = fanin[3 * node], b = fanin[3 * node + 1], c = fanin[3 * node + 2];
            if (circuit.op[node] == INPUT) {
                int k = input_index[node];
                uint8_t rule = k >= 0 ? mode.constraint[k] : 3;
                if (rule == 1) { good1[node] = -truth; good0[node] = truth; }
                else if (rule == 2) { good1[node] = truth; good0[node] = -truth; }
                else if (rule == 3) {
                    good1[node] = -truth;
                    good0[node] = -truth;
                    reads_unknown = true;
                }
                else {
                    good1[node] = fresh();
                    good0[node] = -good1[node];
                }
            } else {
                encode(node, a >= 0 ? good1[a] : 0, a >= 0 ? good0[a] : 0, b >= 0 ? good1[b] : 0,
                       b >= 0 ? good0[b] : 0, c >= 0 ? good1[c] : 0, c >= 0 ? good0[c] : 0, good1[node],
                       good0[node]);
            }
        }
        std::sort(forced.begin(), forced.end());
        size_t next_forced = 0;
        std::vector<int32_t> ordered_cone;
        for (int node : support)
            if (cone_stamp[node] == epoch) ordered_cone.push_back(node);
        for (int node : ordered_cone) {
            while (next_forced < forced.size() && forced[next_forced].first < node) ++next_forced;
            if (next_forced < forced.size() && forced[next_forced].first == node) {
                bad1[node] = forced[next_forced].second ? truth : -truth;
                bad0[node] = -bad1[node];
                continue;
            }
            if (circuit.op[node] == INPUT) {
                bad1[node] = good1[node];
                bad0[node] = good0[node];
                continue;
            }
            int a = fanin[3 * node], b = fanin[3 * node + 1], c = fanin[3 * node + 2];
            auto one = [&](int s) { return s < 0 ? 0 : (cone_stamp[s] == epoch ? bad1[s] : good1[s]); };
            auto zero = [&](int s) { return s < 0 ? 0 : (cone_stamp[s] == epoch ? bad0[s] : good0[s]); };
            encode(node, one(a), zero(a), one(b), zero(b), one(c), zero(c), bad1[node], bad0[node]);
        }
        std::vector<int> differences;
        for (int node : points) {
            int d = disjunction(conjunction(good1[node], bad0[node]), conjunction(good0[node], bad1[node]));
            differences.push_back(d);
        }
        for (int d : differences) solver->add(d);
        solver->add(0);
        solver->limit("conflicts", (int)std::min<long>(conflicts, 2000000000L));
        int result = solver->solve();
        if (result != 10) return result;

        // the cube: the free inputs behind the first point that differs
        int point = -1;
        for (size_t k = 0; k < points.size(); ++k)
            if (solver->val(differences[k]) > 0) {
                point = points[k];
                break;
            }
        if (point < 0) {
            std::fprintf(stderr, "no difference: fault %d, %zu points:", fault, points.size());
            for (size_t k = 0; k < points.size() && k < 8; ++k)
                std::fprintf(stderr, " node %d d %d val %d g1 %d g0 %d b1 %d b0 %d;", points[k], differences[k],
                             solver->val(differences[k]), good1[points[k]], good0[points[k]], bad1[points[k]],
                             bad0[points[k]]);
            std::fprintf(stderr, "\n");
            throw std::runtime_error("the model shows no difference");
        }
        ++epoch;
        stack.assign(1, point);
        while (!stack.empty()) {
            int node = stack.back();
            stack.pop_back();
            if (support_stamp[node] == epoch) continue;
            support_stamp[node] = epoch;
            if (circuit.op[node] == INPUT) {
                int k = input_index[node];
                if (k >= 0 && mode.constraint[k] == 0) {
                    int literal = good1[node];
                    cube_inputs.push_back(k);
                    cube_values.push_back(solver->val(literal) > 0 ? 1 : 0);
                }
                continue;
            }
            for (int j = 0; j < 3; ++j)
                if (fanin[3 * node + j] >= 0) stack.push_back(fanin[3 * node + j]);
        }
        return 10;
    }
};

static int search_command(const char *model_path, const char *job_path, const char *result_path,
                          int threads) {
    Circuit circuit;
    circuit.load(model_path);
    Reader reader(job_path);
    int nin = reader.integer();
    std::vector<int32_t> inputs = reader.read<int32_t>(nin);
    int nmodes = reader.integer();
    std::vector<SearchMode> modes(nmodes);
    std::vector<std::vector<uint8_t>> observed(nmodes, std::vector<uint8_t>(circuit.count, 0));
    for (int m = 0; m < nmodes; ++m) {
        modes[m].constraint = reader.read<uint8_t>(nin);
        modes[m].relaxes = reader.integer();
        int nobs = reader.integer();
        modes[m].observed = reader.read<int32_t>(nobs);
        for (int node : modes[m].observed) observed[m][node] = 1;
    }
    Faults faults;
    faults.load(reader);
    int ntargets = reader.integer();
    std::vector<int32_t> targets = reader.read<int32_t>(ntargets);
    // each target's list of steps: mode and conflict limit, the first cube ends the list
    std::vector<int32_t> step_start = reader.read<int32_t>(ntargets + 1);
    std::vector<int32_t> step_mode = reader.read<int32_t>(step_start.back());
    std::vector<int32_t> step_limit = reader.read<int32_t>(step_start.back());
    // a step of a local mode observes only the target's own points, such as the outputs of
    // the cell whose input is faulty, so that no pattern there proves none at all
    std::vector<int32_t> local_start = reader.read<int32_t>(ntargets + 1);
    std::vector<int32_t> local_points = reader.read<int32_t>(local_start.back());
    std::vector<uint8_t> mode_local = reader.read<uint8_t>(nmodes);
    std::vector<int32_t> input_index(circuit.count, -1);
    for (int k = 0; k < nin; ++k) {
        if (circuit.op[inputs[k]] != INPUT) throw std::runtime_error("a listed input is no input node");
        input_index[inputs[k]] = k;
    }

    // per target and step: 10, 20 or 0; the cube of the step that found one
    std::vector<int32_t> outcome(step_start.back(), -1);
    std::vector<std::vector<int32_t>> cube_inputs(ntargets);
    std::vector<std::vector<uint8_t>> cube_values(ntargets);
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; ++t) {
        pool.emplace_back([&, t]() {
            Search search(circuit, input_index);
            std::vector<int> exact(nmodes);
            for (int k = t; k < ntargets; k += threads) {
                std::fill(exact.begin(), exact.end(), -1);
                for (int s = step_start[k]; s < step_start[k + 1]; ++s) {
                    int mode = step_mode[s];
                    // no pattern without X inputs in the support means none with them freed
                    int relaxed = modes[mode].relaxes;
                    if (relaxed >= 0 && exact[relaxed] == 20) {
                        outcome[s] = 20;
                        exact[mode] = 20;
                        continue;
                    }
                    int result;
                    if (mode_local[mode])
                        result = search.run(faults, targets[k], modes[mode], observed[mode], step_limit[s],
                                            cube_inputs[k], cube_values[k], local_points.data() + local_start[k],
                                            local_start[k + 1] - local_start[k]);
                    else
                        result = search.run(faults, targets[k], modes[mode], observed[mode], step_limit[s],
                                            cube_inputs[k], cube_values[k]);
                    outcome[s] = result;
                    if (mode_local[mode]) {
                        cube_inputs[k].clear();
                        cube_values[k].clear();
                        if (result == 20) break;
                        continue;
                    }
                    if (result != 10 && !search.reads_unknown) exact[mode] = result;
                    if (result == 10) break;
                }
            }
            delete search.solver;
        });
    }
    for (auto &thread : pool) thread.join();
    Writer writer(result_path);
    writer.write(outcome);
    std::vector<int32_t> sizes(ntargets);
    std::vector<int32_t> all_inputs;
    std::vector<uint8_t> all_values;
    for (int k = 0; k < ntargets; ++k) {
        sizes[k] = (int32_t)cube_inputs[k].size();
        all_inputs.insert(all_inputs.end(), cube_inputs[k].begin(), cube_inputs[k].end());
        all_values.insert(all_values.end(), cube_values[k].begin(), cube_values[k].end());
    }
    writer.write(sizes);
    writer.write(all_inputs);
    writer.write(all_values);
    return 0;
}

int main(int argc, char **argv) {
    if (argc != 6) {
        std::fprintf(stderr, "usage: %s fsim|chain|search MODEL JOB RESULT THREADS\n", argv[0]);
        return 2;
    }
    try {
        std::string command = argv[1];
        int threads = std::max(1, std::atoi(argv[5]));
        if (command == "fsim") return fsim_command(argv[2], argv[3], argv[4], threads);
        if (command == "chain") return chain_command(argv[2], argv[3], argv[4], threads);
        if (command == "search") return search_command(argv[2], argv[3], argv[4], threads);
        std::fprintf(stderr, "unknown command %s\n", argv[1]);
        return 2;
    } catch (const std::exception &error) {
        std::fprintf(stderr, "fsim: %s\n", error.what());
        return 1;
    }
}
