// ============================================================================
// tb_weight_sort.cpp : weighting, sort and output buffer testbench
// ============================================================================

#include "Vtb_weight_sort.h"
#include "bench_util.h"
#include "verilated.h"
#if VM_TRACE
#include "verilated_fst_c.h"
#endif

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <map>
#include <memory>
#include <sstream>
#include <vector>

using namespace unit;

namespace {

// ---------------------------------------------------------------- timing
// Times are in sixths of a nanosecond, so the word cycle is 50 and the
// algorithm cycle 50 (grade 8) or 60 (grade 7).
constexpr int kWordUnits      = 50;
constexpr int kResetCycles    = 8;
constexpr int kStreamDelay    = 2;
constexpr int kHeaderSlot     = 6;
constexpr int kTableLoadAhead = 100;

struct Settings {
    uint64_t seed = 1;
    int initial_state = 2;
    int done_delay = kEngineDone;
    int word_offset = 17;
    bool hold = false;
    WeightTable initial;
    WeightTable swap;
    WeightTable model_table;
    int swap_event = -1;
    int request_region = 2;
    std::string trace;
};

// ---------------------------------------------------------------- table swaps
struct Swap {
    int event = 0;
    const WeightTable* table = nullptr;
    bool from_file = false;
    int load_cycle = 0;
    int request_cycle = 0;
    std::vector<int> probe_index;
    bool requested = false;
    bool busy_seen = false;
    bool ready_low = false;
    bool busy_cleared = false;
};

// The swaps of a model case are the "swap FILE" lines of the event file
// beside it, so the bench loads the same tables before the same events.
bool read_event_swaps(const std::string& reg_path, std::vector<std::pair<int, std::string>>& swaps)
{
    std::string evt_path = reg_path.substr(0, reg_path.rfind('.')) + ".evt";
    std::ifstream input(evt_path);
    if (!input)
        return false;
    std::string directory = evt_path.substr(0, evt_path.rfind('/') + 1);
    int event = -1;
    std::string line;
    while (std::getline(input, line)) {
        std::istringstream split(line);
        std::string key, value;
        split >> key >> value;
        if (key == "event")
            event = std::atoi(value.c_str());
        else if (key == "swap")
            swaps.emplace_back(event, value[0] == '/' ? value : directory + value);
    }
    return true;
}

// ---------------------------------------------------------------- reads
struct Read {
    int lane;
    int event;
    int slot;
    bool probe;
};

// ---------------------------------------------------------------- table writes
struct Write {
    int address;
    int data;
};

class TableWriter {
public:
    void queue(const WeightTable& table)
    {
        for (int address = 0; address < 512; ++address)
            pending_.push_back({address, table.raw[address]});
    }
    void queue_one(int address, int data) { pending_.push_back({address, data}); }
    bool idle() const { return pending_.empty(); }
    std::size_t left() const { return pending_.size(); }
    void drive(Vtb_weight_sort& top, Random& random)
    {
        top.wt_wr = !pending_.empty();
        top.wt_addr = pending_.empty() ? random.next() & 0x1FF : pending_.front().address;
        top.wt_data = pending_.empty() ? random.next() & 0x1FF : pending_.front().data;
    }
    void settle(const Vtb_weight_sort& top)
    {
        if (top.wt_wr && top.wt_ready)
            pending_.pop_front();
    }

private:
    std::deque<Write> pending_;
};

// ---------------------------------------------------------------- drive
void drive_idle_region(Vtb_weight_sort& top, Random& random)
{
    top.pe_region = random.next() & 3;
    top.pe_event_valid = random.next() & 1;
    top.pe_tag = random.next() & 0xFF;
    top.pe_lane_mask = random.next() & 0xFFFFFF;
    top.pe_overflow = random.next() & 0xF;
    top.pe_bank = random.next() & 1;
    put_bits(top.pe_trk_type, 0, 64, random.next());
    put_bits(top.pe_trk_type, 64, 2, random.next());
    for (int index = 0; index < kClusters; ++index) {
        put_bits(top.pe_em_word, 64 * index, 64, random.next());
        put_bits(top.pe_had_word, 64 * index, 64, random.next());
        put_bits(top.pe_pho_pt, 14 * index, 14, random.next());
        put_bits(top.pe_nh_pt, 14 * index, 14, random.next());
        put_bits(top.pe_pho_sum, 27 * index, 27, random.next());
        put_bits(top.pe_nh_sum, 27 * index, 27, random.next());
    }
    top.pe_pho_core = random.next() & 0x7FF;
    top.pe_nh_core = random.next() & 0x7FF;
}

void drive_region(Vtb_weight_sort& top, const EventBlock& event, int region, int bank)
{
    const RegionBlock& block = event.region[region];
    top.pe_region = region;
    top.pe_event_valid = 1;
    top.pe_tag = event.number & 0xFF;
    top.pe_lane_mask = expected_lane_mask(event);
    top.pe_overflow = expected_overflow(event);
    top.pe_bank = bank;
    for (int index = 0; index < kTracks; ++index)
        put_bits(top.pe_trk_type, 3 * index, 3, uint64_t(block.track[index].type));
    uint32_t photon_core = 0, hadron_core = 0;
    for (int index = 0; index < kClusters; ++index) {
        put_bits(top.pe_em_word, 64 * index, 64, block.em[index].word);
        put_bits(top.pe_had_word, 64 * index, 64, block.hadron[index].word);
        put_bits(top.pe_pho_pt, 14 * index, 14, block.neutral_pt[index]);
        put_bits(top.pe_nh_pt, 14 * index, 14, block.neutral_pt[kClusters + index]);
        put_bits(top.pe_pho_sum, 27 * index, 27, block.neutral_sum[index]);
        put_bits(top.pe_nh_sum, 27 * index, 27, block.neutral_sum[kClusters + index]);
        photon_core |= uint32_t(block.em[index].live && in_core(region, block.em[index].word)) << index;
        hadron_core |= uint32_t(block.hadron[index].live && in_core(region, block.hadron[index].word))
                       << index;
    }
    top.pe_pho_core = photon_core;
    top.pe_nh_core = hadron_core;
}

// ---------------------------------------------------------------- one file
void run_file(const RegFile& file, const Settings& settings, const Schedule& schedule,
              bool bench_swap, std::map<std::string, WeightTable>& tables, Tally& tally)
{
    tally.note_file(file.path);
    int events = int(file.events.size());

    // swaps of the model case
    std::vector<Swap> swaps;
    std::vector<std::pair<int, std::string>> listed;
    read_event_swaps(file.path, listed);
    for (const auto& entry : listed) {
        WeightTable& table = tables[entry.second];
        std::string error;
        if (!table.loaded && !read_table(entry.second, table, error)) {
            tally.fault(entry.first, -1, "swap table", error);
            continue;
        }
        Swap swap;
        swap.event = entry.first;
        swap.table = &table;
        swap.from_file = true;
        swaps.push_back(swap);
    }
    // The bench's swap goes to an event from --swap-event on whose event
    // before has a region 3 that the swap table would rank differently, so
    // that a lookup of that region in the new bank changes an output. Among
    // those it takes the first that best exercises the swap: region 0 ranked
    // differently by the two tables, and photon 0 or 1 in that region, whose
    // lookups meet the bank change.
    const WeightTable& old_table = settings.initial.loaded ? settings.initial : settings.model_table;
    if (bench_swap && swaps.empty() && old_table.loaded) {
        auto differs = [&](const RegionBlock& block) {
            uint64_t pre[kSources], old_rank[kRanks], new_rank[kRanks];
            rank_with_table(block, old_table, pre, old_rank);
            rank_with_table(block, settings.swap, pre, new_rank);
            return !std::equal(old_rank, old_rank + kRanks, new_rank);
        };
        Swap swap;
        swap.event = -1;
        int best = -1;
        for (int event = std::max(1, settings.swap_event); event < events; ++event) {
            if (!differs(file.events[event - 1].region[3]))
                continue;
            const RegionBlock& first = file.events[event].region[0];
            bool meet = false;
            for (int index = 0; index < 2; ++index)
                meet = meet || (first.neutral_pt[index] != 0 && in_core(0, first.em[index].word));
            int score = (differs(first) ? 2 : 0) + (meet ? 1 : 0);
            if (score > best) {
                best = score;
                swap.event = event;
            }
            if (score == 3)
                break;
        }
        if (swap.event < 0) {
            tally.fault(-1, -1, "swap", "no event from " + std::to_string(settings.swap_event)
                                            + " on follows a region 3 that the swap table ranks "
                                              "differently, the bench's swap was not run");
        } else {
            swap.table = &settings.swap;
            swaps.push_back(swap);
        }
    } else if (bench_swap && swaps.empty()) {
        tally.fault(-1, -1, "swap", "the bench's swap needs --table or --model-table");
    }
    for (std::size_t index = 0; index < swaps.size(); ++index) {
        if (swaps[index].event < 1 || swaps[index].event >= events
            || (index > 0 && swaps[index].event <= swaps[index - 1].event)) {
            tally.fault(swaps[index].event, -1, "swap", "swap event out of range, swaps not run");
            swaps.clear();
        }
    }

    // banks of every event, for the model and for the bench
    std::vector<int> model_bank(events), bench_bank(events);
    std::vector<const WeightTable*> model_used(events), bench_used(events), bench_other(events);
    const WeightTable* bank_table[2] = {settings.model_table.loaded ? &settings.model_table : nullptr,
                                        nullptr};
    int active = 0;
    if (settings.initial.loaded) {
        bank_table[1] = &settings.initial;
        active = 1;
    }
    int model_active = active;
    const WeightTable* model_table = bank_table[active];
    for (int event = 0; event < events; ++event) {
        for (const Swap& swap : swaps)
            if (swap.event == event) {
                bank_table[1 - active] = swap.table;
                active = 1 - active;
                if (swap.from_file) {
                    model_active = active;
                    model_table = swap.table;
                }
            }
        model_bank[event] = model_active;
        model_used[event] = model_table;
        bench_bank[event] = active;
        bench_used[event] = bank_table[active];
        bench_other[event] = bank_table[1 - active];
    }

    // expected ranks, from the rank lines unless the bench swapped alone
    std::vector<std::vector<std::vector<uint64_t>>> expected(
        events, std::vector<std::vector<uint64_t>>(kRegions, std::vector<uint64_t>(kRanks)));
    std::vector<std::vector<std::vector<uint64_t>>> other(
        events, std::vector<std::vector<uint64_t>>(kRegions, std::vector<uint64_t>(kRanks)));
    std::vector<std::vector<int>> eligible(events, std::vector<int>(kRegions, 0));
    int bank_faults = 0, differ = 0, weighed = 0;
    for (int event = 0; event < events; ++event) {
        for (int region = 0; region < kRegions; ++region) {
            const RegionBlock& block = file.events[event].region[region];
            uint64_t pre[kSources], rank[kRanks];
            if (block.bank != model_bank[event] && bank_faults++ < 5)
                tally.fault(event, region, "vector file",
                            "bank " + std::to_string(block.bank) + " but the bench setup gives "
                                + std::to_string(model_bank[event]));
            if (bench_used[event] != model_used[event]) {
                rank_with_table(block, *bench_used[event], pre, rank);
                std::copy(rank, rank + kRanks, expected[event][region].begin());
            } else {
                std::copy(block.rank, block.rank + kRanks, expected[event][region].begin());
                std::copy(block.pre, block.pre + kSources, pre);
            }
            eligible[event][region] = int(std::count_if(pre, pre + kSources,
                                                        [](uint64_t word) { return word != 0; }));
            if (bench_other[event]) {
                rank_with_table(block, *bench_other[event], pre, rank);
                std::copy(rank, rank + kRanks, other[event][region].begin());
            }
            if (model_used[event]) {
                rank_with_table(block, *model_used[event], pre, rank);
                ++weighed;
                if (!std::equal(rank, rank + kRanks, block.rank)
                    || !std::equal(pre, pre + kSources, block.pre)) {
                    if (differ++ < 5)
                        tally.fault(event, region, "bench weighting",
                                    "the bench's weighting with " + model_used[event]->path
                                        + " differs from the pre and rank lines");
                }
            }
        }
    }
    if (weighed > 0) {
        tally.check(differ == 0, -1, -1, "bench weighting",
                    "agrees with the model on " + std::to_string(weighed) + " regions",
                    std::to_string(differ) + " differ");
        std::printf("%s: bench weighting checked against the pre and rank lines on %d regions, "
                    "%d differ\n", file.path.c_str(), weighed, differ);
    }

    // placement and headers against the model's output frames
    std::vector<std::vector<OutputFrame>> frames;
    std::string error;
    if (read_expected_frames(file.path, frames, error)) {
        for (std::size_t event = 0; event < frames.size() && int(event) < events; ++event) {
            if (bench_used[event] != model_used[event])
                continue;
            const EventBlock& block = file.events[event];
            uint32_t mask = expected_lane_mask(block);
            uint32_t overflow = expected_overflow(block);
            int differ = 0;
            for (int lane = 0; lane < 8; ++lane) {
                const OutputFrame& frame = frames[event][lane];
                if (frame.status & 0x80)
                    continue;
                if (frame.tag != int(event & 0xFF) || ((frame.status >> 3) & 0xF) != int(overflow)
                    || (frame.status & 7) != int((mask >> (3 * lane)) & 7))
                    ++differ;
                for (int region = 0; region < kRegions; ++region)
                    for (int rank = 0; rank < kRanks; ++rank) {
                        int target_lane, slot;
                        output_position(region, rank, target_lane, slot);
                        if (target_lane == lane && frame.slot[slot] != block.region[region].rank[rank])
                            ++differ;
                    }
            }
            tally.check(differ == 0, int(event), -1, "vector file",
                        "rank placement and headers agree with the .exp frames",
                        std::to_string(differ) + " fields differ");
        }
    } else if (!error.empty()) {
        tally.fault(-1, -1, "input", error);
    } else {
        std::printf("%s: no .exp file, placement cross-check not run\n", file.path.c_str());
    }

    // design under test
    auto context = std::make_unique<VerilatedContext>();
    context->randReset(settings.initial_state);
    context->fatalOnError(false);
    context->randSeed(int(settings.seed));
    auto top = std::make_unique<Vtb_weight_sort>(context.get());
#if VM_TRACE
    std::unique_ptr<VerilatedFstC> trace;
    if (!settings.trace.empty()) {
        context->traceEverOn(true);
        trace = std::make_unique<VerilatedFstC>();
        top->trace(trace.get(), 99);
        trace->open(settings.trace.c_str());
    }
#endif
    Random random(settings.seed);
    TableWriter writer;

    // schedule, with time to load the first swap table ahead of traffic
    int algo_units = schedule.grade == 7 ? 60 : 50;
    for (Swap& swap : swaps)
        swap.request_cycle = (swap.event - 1) * schedule.period
                             + schedule.region_start[settings.request_region] + 1;
    int preload = settings.initial.loaded ? 512 + 40 : 0;
    int load_ahead = swaps.empty() ? 0 : std::max(kTableLoadAhead, 512 + 60 - swaps[0].request_cycle);
    int base = kResetCycles + 16 + preload + load_ahead;
    int word_base = (base * algo_units - settings.word_offset + kWordUnits - 1) / kWordUnits;
    for (std::size_t index = 0; index < swaps.size(); ++index)
        swaps[index].load_cycle = index == 0 ? -load_ahead : swaps[index - 1].request_cycle + 2;

    // Regions 2 and 3 of the event before a swap still read the old bank
    // after the request, so zeros are written over their entries at once.
    // The port must hold them until those lookups are done.
    for (Swap& swap : swaps) {
        for (int region = 2; region < kRegions; ++region) {
            const RegionBlock& block = file.events[swap.event - 1].region[region];
            for (int neutral = 0; neutral < kNeutrals; ++neutral)
                if (block.neutral_pt[neutral] != 0)
                    swap.probe_index.push_back(table_index(neutral < kClusters, block.neutral_sum[neutral]));
        }
        std::sort(swap.probe_index.begin(), swap.probe_index.end());
        swap.probe_index.erase(std::unique(swap.probe_index.begin(), swap.probe_index.end()),
                               swap.probe_index.end());
        std::printf("%s: swap to %s before event %d, %s, %d held-write probes\n", file.path.c_str(),
                    swap.table->path.c_str(), swap.event,
                    swap.from_file ? "model ranks" : "ranks weighted by the bench",
                    int(swap.probe_index.size()));
    }

    // word-side reads
    std::map<int, std::vector<Read>> reads;
    for (int event = 0; event < events; ++event) {
        int frame = event * kWordPeriod + schedule.output_frame_start;
        for (int lane = 0; lane < 8; ++lane) {
            reads[frame - 12].push_back({lane, event, 5, true});
            reads[frame].push_back({lane, event, kHeaderSlot, false});
            for (int slot = 0; slot < kSlots; ++slot)
                reads[frame + 8 + 16 * slot].push_back({lane, event, slot, false});
        }
    }
    int last_read = reads.rbegin()->first;

    // captured output words by event, lane, slot
    std::vector<std::vector<std::vector<uint64_t>>> words(
        events, std::vector<std::vector<uint64_t>>(8, std::vector<uint64_t>(7, 0)));
    std::vector<std::vector<std::vector<int>>> present(
        events, std::vector<std::vector<int>>(8, std::vector<int>(7, -1)));
    std::vector<int> active_seen(events, -1);
    std::vector<std::vector<int>> overflow_pulses(events, std::vector<int>(kRegions, 0));

    long algo_edge = 0, word_edge = 0;
    bool initial_swapped = false;

    top->clk = 0;
    top->word_clk = 0;
    top->rst = 1;
    top->word_rst = 1;
    top->wt_swap = 0;
    top->region0_start = 0;
    top->ob_rd_tag = 0;
    top->ob_rd_slot = 0;
    drive_idle_region(*top, random);
    top->eval();

    for (;;) {
        long algo_time = (algo_edge + 1) * algo_units;
        long word_time = (word_edge + 1) * kWordUnits + settings.word_offset;
        if (word_edge - word_base > last_read + 4)
            break;

        if (algo_time <= word_time) {
            // ------------------------------------------------ algorithm edge
            ++algo_edge;
            top->clk = 1;
            top->eval();
            int cycle = int(algo_edge) - base;

            // bank status
            for (std::size_t index = 0; index < swaps.size(); ++index) {
                Swap& swap = swaps[index];
                if (!swap.requested || cycle <= swap.request_cycle)
                    continue;
                if (cycle == swap.request_cycle + 1)
                    swap.ready_low = !top->wt_ready;
                if (top->wt_busy)
                    swap.busy_seen = true;
                else if (swap.busy_seen)
                    swap.busy_cleared = true;
            }

            // candidate overflow of the latest resolved region
            if (top->cand_overflow && cycle > settings.done_delay) {
                int latest = -1;
                for (int event = 0; event < events; ++event)
                    for (int region = 0; region < kRegions; ++region)
                        if (event * schedule.period + schedule.region_start[region] + settings.done_delay < cycle)
                            latest = event * kRegions + region;
                if (latest >= 0)
                    ++overflow_pulses[latest / kRegions][latest % kRegions];
            }

            // The bank is taken at region 0, so the active bank of an event
            // is sampled when its region 3 starts.
            if (cycle >= 0 && cycle % schedule.period == schedule.region_start[3] % schedule.period) {
                int owner = cycle / schedule.period - schedule.region_start[3] / schedule.period;
                if (owner >= 0 && owner < events)
                    active_seen[owner] = top->wt_active;
            }

            // table port
            top->rst = int(algo_edge) < kResetCycles;
            top->wt_swap = 0;
            if (settings.initial.loaded && int(algo_edge) == kResetCycles + 2)
                writer.queue(settings.initial);
            if (settings.initial.loaded && !initial_swapped && int(algo_edge) > kResetCycles + 2
                && writer.idle()) {
                top->wt_swap = 1;
                initial_swapped = true;
            }
            for (Swap& swap : swaps) {
                if (cycle == swap.load_cycle)
                    writer.queue(*swap.table);
                if (cycle == swap.request_cycle) {
                    if (!writer.idle()) {
                        tally.fault(swap.event, -1, "swap",
                                    std::to_string(writer.left())
                                        + " table writes still pending at the request, swap not made");
                    } else {
                        top->wt_swap = 1;
                        swap.requested = true;
                    }
                }
                if (cycle == swap.request_cycle + 1 && swap.requested)
                    for (int index : swap.probe_index)
                        writer.queue_one(index, 0);
            }

            // engine side
            bool driven = false;
            top->region0_start = 0;
            if (cycle >= 0 && cycle % schedule.period == schedule.region_start[0] % schedule.period) {
                int owner = (cycle - schedule.region_start[0]) / schedule.period;
                if (cycle >= schedule.region_start[0] && owner < events)
                    top->region0_start = 1;
            }
            top->pe_ch_strobe = 0;
            top->pe_done = 0;
            if (cycle >= 0) {
                int first = std::max(0, (cycle - kEngineDone - 8) / schedule.period - 2);
                for (int event = first; event < events && event <= cycle / schedule.period; ++event) {
                    for (int region = 0; region < kRegions; ++region) {
                        int start = event * schedule.period + schedule.region_start[region];
                        int step = cycle - start - kStreamDelay;
                        const RegionBlock& block = file.events[event].region[region];
                        if (step >= 0 && step < kTracks) {
                            top->pe_ch_strobe = 1;
                            top->pe_ch_index = step;
                            top->pe_ch_word = block.track[step].word;
                            top->pe_ch_eligible = block.pre[step] != 0;
                        }
                        if (cycle == start + settings.done_delay) {
                            top->pe_done = 1;
                            drive_region(*top, file.events[event], region, bench_bank[event]);
                            driven = true;
                        }
                    }
                }
            }
            if (!top->pe_ch_strobe) {
                top->pe_ch_index = random.next() & 0x1F;
                top->pe_ch_word = random.next();
                top->pe_ch_eligible = random.next() & 1;
            }
            if (!driven && !settings.hold)
                drive_idle_region(*top, random);
            writer.drive(*top, random);
            top->eval();
            writer.settle(*top);
            top->clk = 0;
            top->eval();
        } else {
            // ------------------------------------------------ word edge
            ++word_edge;
            top->word_clk = 1;
            top->eval();
            int cycle = int(word_edge) - word_base;

            auto sampled = reads.find(cycle);
            if (sampled != reads.end()) {
                for (const Read& read : sampled->second) {
                    uint64_t data = get_bits(top->ob_rd_data, 64 * read.lane, 64);
                    int here = int((top->ob_rd_present >> read.lane) & 1);
                    if (read.probe) {
                        tally.check(here == 0, read.event, -1,
                                    "ob_rd_present lane " + std::to_string(read.lane) + " slot 5 early",
                                    "0 before region 3 starts", "1");
                    } else {
                        words[read.event][read.lane][read.slot] = data;
                        present[read.event][read.lane][read.slot] = here;
                    }
                }
            }

            top->word_rst = int(word_edge) < kResetCycles;
            auto next = reads.find(cycle + 2);
            if (next != reads.end()) {
                for (const Read& read : next->second) {
                    put_bits(top->ob_rd_tag, 8 * read.lane, 8, uint64_t(read.event) & 0xFF);
                    put_bits(top->ob_rd_slot, 3 * read.lane, 3, uint64_t(read.slot));
                }
            }
            top->eval();
            top->word_clk = 0;
            top->eval();
        }
#if VM_TRACE
        if (trace)
            trace->dump(uint64_t(std::min(algo_time, word_time)));
#endif
        if (context->gotFinish()) {
            tally.fault(-1, -1, "RTL check", "simulation stopped at algorithm cycle "
                                                 + std::to_string(algo_edge - base)
                                                 + ", rest of the file not run");
            top->final();
            return;
        }
    }

    // ---------------------------------------------------------------- checks
    for (int event = 0; event < events; ++event) {
        const EventBlock& block = file.events[event];
        uint32_t mask = expected_lane_mask(block);
        uint32_t overflow = expected_overflow(block);
        for (int lane = 0; lane < 8; ++lane) {
            std::string where = "lane " + std::to_string(lane);
            tally.check(present[event][lane][kHeaderSlot] == 1, event, -1,
                        "ob_rd_present " + where + " header", "1 at frame start", "0");
            uint64_t header = (uint64_t(event) & 0xFF) | (uint64_t(1) << 8) | (uint64_t(overflow) << 9)
                              | (uint64_t((mask >> (3 * lane)) & 7) << 13);
            tally.check_word(event, -1, "header " + where, header,
                             words[event][lane][kHeaderSlot] & 0xFFFF, 4);
        }
        for (int region = 0; region < kRegions; ++region) {
            bool region_ok = true;
            bool other_ok = bench_other[event] != nullptr;
            for (int rank = 0; rank < kRanks; ++rank) {
                int lane, slot;
                output_position(region, rank, lane, slot);
                std::string field = "rank " + std::to_string(rank) + " (lane " + std::to_string(lane)
                                    + " slot " + std::to_string(slot) + ")";
                tally.check(present[event][lane][slot] == 1, event, region, "ob_rd_present " + field,
                            "1 at slot start", "0");
                uint64_t got = words[event][lane][slot];
                tally.check_word(event, region, field, expected[event][region][rank], got);
                region_ok = region_ok && got == expected[event][region][rank];
                other_ok = other_ok && got == other[event][region][rank];
            }
            if (!region_ok && other_ok)
                std::printf("NOTE event %d region %d equals the expectation for the other bank\n", event, region);
        }
        for (int region = 0; region < kRegions; ++region) {
            int wanted = eligible[event][region] > kRanks ? 1 : 0;
            tally.check(overflow_pulses[event][region] == wanted, event, region, "cand_overflow",
                        std::to_string(wanted) + " pulse for " + std::to_string(eligible[event][region])
                            + " eligible",
                        std::to_string(overflow_pulses[event][region]));
        }
        tally.check(active_seen[event] == bench_bank[event], event, -1, "wt_active",
                    std::to_string(bench_bank[event]), std::to_string(active_seen[event]));
    }
    for (const Swap& swap : swaps) {
        if (!swap.requested)
            continue;
        tally.check(swap.busy_seen && swap.ready_low, swap.event, -1, "wt_busy and wt_ready",
                    "busy and not ready after the request",
                    std::string(swap.busy_seen ? "busy" : "not busy") + (swap.ready_low ? ", not ready" : ", ready"));
        tally.check(swap.busy_cleared, swap.event, -1, "wt_busy", "cleared after the swap",
                    swap.busy_seen ? "stuck" : "never set");
    }
    tally.check(writer.idle(), -1, -1, "table writes", "all accepted",
                std::to_string(writer.left()) + " pending");

    top->final();
#if VM_TRACE
    if (trace)
        trace->close();
#endif
}

} // namespace

int main(int argc, char** argv)
{
    Options options = parse_options(argc, argv, {"seed", "init", "done-delay", "word-offset", "hold", "table",
                                                 "swap-table", "swap-event", "swap-request", "model-table",
                                                 "trace"});
    Tally tally;
    if (!options.error.empty()) {
        tally.fault(-1, -1, "command line", options.error);
        return tally.finish();
    }

    Settings settings;
    settings.seed = uint64_t(options.number("seed", 1));
    settings.initial_state = initial_state(options);
    settings.done_delay = int(options.number("done-delay", kEngineDone));
    settings.word_offset = int(options.number("word-offset", 17));
    settings.hold = options.number("hold", 0) != 0;
    settings.swap_event = int(options.number("swap-event", -1));
    settings.request_region = int(options.number("swap-request", 2)) & 3;
    settings.trace = options.value("trace", "");
    std::string error;
    if (options.has("table") && !read_table(options.value("table", ""), settings.initial, error))
        tally.fault(-1, -1, "table", error);
    if (options.has("swap-table") && !read_table(options.value("swap-table", ""), settings.swap, error))
        tally.fault(-1, -1, "swap table", error);
    if (options.has("model-table")
        && !read_table(options.value("model-table", ""), settings.model_table, error))
        tally.fault(-1, -1, "model table", error);
    if (settings.swap_event >= 0 && !settings.swap.loaded)
        tally.fault(-1, -1, "swap", "--swap-event needs --swap-table");

    std::vector<RegFile> files;
    load_files(options, files, tally);

    // The bench's own swap goes to the first file that has no swap of its
    // own and more events than the swap event.
    Schedule schedule = schedule_of_build();
    std::map<std::string, WeightTable> tables;
    bool swap_done = settings.swap_event < 0 || !settings.swap.loaded;
    for (const RegFile& file : files) {
        std::vector<std::pair<int, std::string>> listed;
        read_event_swaps(file.path, listed);
        bool bench_swap = !swap_done && listed.empty()
                          && int(file.events.size()) > settings.swap_event;
        run_file(file, settings, schedule, bench_swap, tables, tally);
        swap_done = swap_done || bench_swap;
    }
    tally.note_file("");
    if (!swap_done)
        tally.fault(-1, -1, "swap", "no file without swaps has more than "
                                        + std::to_string(settings.swap_event)
                                        + " events, the bench's swap was not run");

    std::printf("grade %d, %d files\n", schedule.grade, int(files.size()));
    return tally.finish();
}
