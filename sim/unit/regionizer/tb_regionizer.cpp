// ============================================================================
// tb_regionizer.cpp : regionizer testbench on region vector files
// ============================================================================

#include "Vtb_regionizer.h"
#include "bench_util.h"
#include "verilated.h"
#if VM_TRACE
#include "verilated_fst_c.h"
#endif

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <iterator>
#include <memory>
#include <vector>

using namespace unit;

namespace {

// ---------------------------------------------------------------- timing model
// Times are counted in thirds of a nanosecond, so the 120 MHz word cycle
// (25) and both algorithm cycles (25 and 30) are whole numbers.
constexpr int kWordUnits   = 25;
constexpr int kEventUnits  = 2700;
constexpr int kFifoDepth   = 16;
constexpr int kResetCycles = 8;
constexpr int kTrailerSlot = 6;
constexpr int kDrainEvents = 2;
constexpr int kEarliestSkew = -8;
constexpr int kLatestSkew  = 11;
constexpr int kMuonLane0   = 20;
constexpr int kCapacity[4] = {kTracks, kClusters, kClusters, kMuons};

enum SkewMode { kSkewZero, kSkewLate, kSkewMixed, kSkewEarly, kSkewEdges };

const char* const kSkewNames[] = {"zero", "late", "mixed", "early", "edges"};

struct Timing {
    int algo_units;
    int word_offset;
    int receiver_cycles;
    int sync_cycles;
    int skew_mode;
};

// A withheld trailer never reaches the lane FIFO. A late one becomes
// readable in the cycle its region 0 starts, when the lane's CRC status can
// no longer be final in time.
enum TrailerFault { kTrailerOnTime, kTrailerWithheld, kTrailerLate };

struct Fault {
    int lane = -1;
    TrailerFault kind = kTrailerOnTime;
};

struct Entry {
    int event;
    bool trailer;
    int slot;
    uint64_t word;
    int write_cycle;
    int ready_cycle;
};

struct Lane {
    std::vector<Entry> entries;
    std::size_t head = 0;
    std::size_t written = 0;
};

int ceil_div(int value, int divisor) { return (value + divisor - 1) / divisor; }

// Slot k of a frame ends at bit 96 + 64k and the CRC at bit 432. The entry
// is written a few word cycles after its last bit and crosses with a
// two-flop pointer synchronizer.
int ready_time(const Timing& timing, int event, int skew, int end_bit)
{
    int word_cycle = (skew + end_bit - 1) / 4;
    return event * kEventUnits + timing.word_offset + (word_cycle + 1) * kWordUnits
           + timing.receiver_cycles * kWordUnits;
}

int lane_skew(const Timing& timing, Random& random, int event)
{
    switch (timing.skew_mode) {
    case kSkewZero:
        return 0;
    case kSkewLate:
        return kLatestSkew;
    case kSkewEarly:
        return kEarliestSkew;
    case kSkewEdges:
        if (event % 4 == 1)
            return kEarliestSkew;
        return random.below(2) ? kEarliestSkew : kLatestSkew;
    default:
        if (event % 4 == 3)
            return kLatestSkew;
        return random.below(4) == 0 ? 6 + random.below(6) : random.below(4);
    }
}

uint64_t trailer_word(bool used, bool good, int event, int lane)
{
    uint64_t lane_tag = uint64_t(event + 0x5A) & 0xFF;
    uint64_t status = uint64_t(0x30 + lane) & 0xFF;
    return (used ? 1u : 0u) | (good ? 2u : 0u) | (lane_tag << 2) | (status << 10)
           | (uint64_t(1) << 18);
}

void build_lanes(const RegFile& file, const Timing& timing, const Schedule& schedule,
                 const std::vector<Fault>& faults, Random& random, Lane lanes[kLanes])
{
    int events = int(file.events.size()) + kDrainEvents;
    for (int event = 0; event < events; ++event) {
        bool drain = event >= int(file.events.size());
        for (int lane = 0; lane < kLanes; ++lane) {
            int skew = lane_skew(timing, random, event);
            LaneLine entry;
            TrailerFault fault = kTrailerOnTime;
            if (drain) {
                entry.used = true;
                entry.good = true;
            } else {
                entry = file.events[event].lane[lane];
                if (faults[event].lane == lane)
                    fault = faults[event].kind;
            }
            for (int slot = 0; slot <= kSlots; ++slot) {
                bool trailer = slot == kSlots;
                if (trailer && fault == kTrailerWithheld)
                    continue;
                int end_bit = trailer ? 432 : 96 + 64 * slot;
                int write = ceil_div(ready_time(timing, event, skew, end_bit), timing.algo_units);
                int ready = write + timing.sync_cycles;
                if (trailer && fault == kTrailerLate) {
                    ready = event * schedule.period + schedule.region_start[0];
                    write = ready - timing.sync_cycles;
                }
                uint64_t word = trailer ? trailer_word(entry.used, entry.good, event, lane)
                                        : entry.word[slot];
                lanes[lane].entries.push_back({event, trailer, trailer ? kTrailerSlot : slot, word,
                                               write, ready});
            }
        }
    }
}

// ---------------------------------------------------------------- trailer faults
// Events 3 and 5 of every six lose the trailer of one used lane with a good
// frame, withheld and late in turn, on a lane with objects where one has
// them. Muon lanes are left out, because their vertex word would move the
// event vertex.
std::vector<Fault> choose_faults(const RegFile& file, uint64_t seed)
{
    std::vector<Fault> faults(file.events.size());
    Random random(seed + 0x5EED);
    for (std::size_t event = 0; event < faults.size(); ++event) {
        TrailerFault kind = event % 6 == 3 ? kTrailerWithheld
                          : event % 6 == 5 ? kTrailerLate : kTrailerOnTime;
        if (kind == kTrailerOnTime)
            continue;

        std::vector<int> with_objects, without;
        for (int lane = 0; lane < kMuonLane0; ++lane) {
            const LaneLine& entry = file.events[event].lane[lane];
            if (!entry.used || !entry.good)
                continue;
            bool objects = false;
            for (uint64_t word : entry.word)
                for (int region = 0; region < kRegions; ++region)
                    objects = objects || (valid_of(word) && in_region(region, word));
            (objects ? with_objects : without).push_back(lane);
        }
        const std::vector<int>& pool = with_objects.empty() ? without : with_objects;
        if (!pool.empty())
            faults[event] = {pool[std::size_t(random.below(int(pool.size())))], kind};
    }
    return faults;
}

// The event with the lane masked, as if its frame were bad: its objects
// keep their positions in capacity order and are not live.
EventBlock masked_event(const EventBlock& event, int lane, RegionCounts counts[kRegions])
{
    EventBlock result = event;
    result.lane[lane].good = false;
    int kind = object_kind_of_lane(lane);
    int lane_low = kind == 0 ? 0 : kind == 1 ? 12 : 16;
    int lane_count = kind == 0 ? 12 : 4;
    for (int region = 0; region < kRegions; ++region) {
        int filled = 0;
        for (int slot = 0; slot < kSlots; ++slot)
            for (int other = lane_low; other < lane_low + lane_count; ++other) {
                const LaneLine& entry = event.lane[other];
                uint64_t word = entry.word[slot];
                if (!entry.used || !valid_of(word) || !in_region(region, word))
                    continue;
                int position = filled++;
                if (other != lane || position >= kCapacity[kind])
                    continue;
                RegionBlock& block = result.region[region];
                bool& live = kind == 0 ? block.track[position].live
                           : kind == 1 ? block.em[position].live : block.hadron[position].live;
                if (live)
                    ++counts[region].invalidated[kind];
                live = false;
                if (kind == 0) {
                    block.track[position].primary = false;
                    block.track[position].type = 0;
                }
            }
    }
    return result;
}

// ---------------------------------------------------------------- region capture
struct Capture {
    bool open = false;
    int event = 0;
    int region = 0;
    int start = 0;
    int expected_start = 0;
    int region_port = 0;
    bool event_valid = false;
    uint64_t tag = 0;
    uint64_t lane_mask = 0;
    uint64_t overflow = 0;
    uint64_t em[kClusters] = {};
    uint64_t hadron[kClusters] = {};
    uint64_t muon[kMuons] = {};
    uint64_t em_live = 0;
    uint64_t hadron_live = 0;
    uint64_t muon_live = 0;
    bool vertex_valid = false;
    uint64_t vertex_z = 0;
    bool held_flags = true;
    bool held_members = true;
    bool held_vertex = true;
    bool order = true;
    bool seen[kTracks] = {};
    uint64_t track[kTracks] = {};
    bool track_live[kTracks] = {};
    int strobes = 0;
};

void sample_held(const Vtb_regionizer& top, Capture& capture)
{
    capture.region_port = top.rg_region;
    capture.event_valid = top.rg_event_valid;
    capture.tag = top.rg_tag;
    capture.lane_mask = top.rg_lane_mask;
    capture.overflow = top.rg_overflow;
    for (int index = 0; index < kClusters; ++index) {
        capture.em[index] = get_bits(top.rg_em, 64 * index, 64);
        capture.hadron[index] = get_bits(top.rg_had, 64 * index, 64);
    }
    for (int index = 0; index < kMuons; ++index)
        capture.muon[index] = get_bits(top.rg_mu, 64 * index, 64);
    capture.em_live = top.rg_em_live;
    capture.hadron_live = top.rg_had_live;
    capture.muon_live = top.rg_mu_live;
    capture.vertex_valid = top.rg_vtx_valid;
    capture.vertex_z = top.rg_vtx_z;
}

void compare_held(const Vtb_regionizer& top, Capture& capture)
{
    Capture now;
    sample_held(top, now);
    if (now.event_valid != capture.event_valid || now.tag != capture.tag
        || now.lane_mask != capture.lane_mask || now.overflow != capture.overflow)
        capture.held_flags = false;
    bool members = now.em_live == capture.em_live && now.hadron_live == capture.hadron_live
                   && now.muon_live == capture.muon_live;
    for (int index = 0; index < kClusters; ++index)
        members = members && now.em[index] == capture.em[index]
                  && now.hadron[index] == capture.hadron[index];
    for (int index = 0; index < kMuons; ++index)
        members = members && now.muon[index] == capture.muon[index];
    if (!members)
        capture.held_members = false;
    if (now.vertex_valid != capture.vertex_valid || now.vertex_z != capture.vertex_z)
        capture.held_vertex = false;
}

// ---------------------------------------------------------------- region checks
void check_member(Tally& tally, const Capture& capture, const char* name, int index,
                  const MemberLine& expected, bool live, uint64_t word, bool check_dead)
{
    std::string field = std::string(name) + "[" + std::to_string(index) + "]";
    tally.check(live == expected.live, capture.event, capture.region, field + ".live",
                std::to_string(expected.live), std::to_string(live));
    if (expected.live || check_dead)
        tally.check_word(capture.event, capture.region, field + ".word", expected.word, word);
}

// An event that lost a trailer either goes out invalid or masks the lane.
// Nothing of an invalid event reaches the output, so its contents are not
// compared. The trailer of the faulty lane is not waited for.
void check_region(Tally& tally, const EventBlock& event, const Capture& capture,
                  const std::vector<int>& trailer_pops, bool check_dead, bool expect_valid,
                  int lost_lane)
{
    const RegionBlock& block = event.region[capture.region];
    int number = capture.event;
    int region = capture.region;

    tally.check(capture.start == capture.expected_start, number, region, "rg_start cycle",
                "schedule phase", std::to_string(capture.start - capture.expected_start)
                                      + " cycles off");
    tally.check(capture.region_port == region, number, region, "rg_region", std::to_string(region),
                std::to_string(capture.region_port));
    tally.check(capture.event_valid == expect_valid, number, region, "rg_event_valid",
                std::to_string(expect_valid), std::to_string(capture.event_valid));
    tally.check_word(number, region, "rg_tag", uint64_t(number) & 0xFF, capture.tag, 2);
    tally.check(capture.strobes == kTracks && capture.order, number, region,
                "rg_trk_strobe/index", "indices 0 to 21 on 22 cycles from rg_start",
                std::to_string(capture.strobes) + " strobes" + (capture.order ? "" : ", out of order"));
    tally.check(capture.held_flags, number, region, "held flags",
                "rg_event_valid, rg_tag, rg_lane_mask, rg_overflow stable for 22 cycles", "changed");

    // Entries leave a lane in order, so a popped trailer means the lane's
    // six objects were popped before it.
    int late_lanes = 0;
    for (int lane = 0; lane < kLanes; ++lane)
        if (lane != lost_lane && (trailer_pops[lane] < 0 || trailer_pops[lane] >= capture.start))
            ++late_lanes;
    tally.check(late_lanes == 0, number, region, "inputs before start",
                "objects and trailers of 24 lanes popped before rg_start",
                std::to_string(late_lanes) + " lanes not complete");
    if (!expect_valid)
        return;

    tally.check_word(number, region, "rg_lane_mask", expected_lane_mask(event), capture.lane_mask, 6);
    tally.check_word(number, region, "rg_overflow", expected_overflow(event), capture.overflow, 1);
    tally.check(capture.vertex_valid == block.vertex_valid, number, region, "rg_vtx_valid",
                std::to_string(block.vertex_valid), std::to_string(capture.vertex_valid));
    if (block.vertex_valid)
        tally.check_word(number, region, "rg_vtx_z", uint64_t(block.vertex_z) & 0x3FF,
                         capture.vertex_z, 3);

    for (int index = 0; index < kClusters; ++index) {
        check_member(tally, capture, "rg_em", index, block.em[index],
                     (capture.em_live >> index) & 1, capture.em[index], check_dead);
        check_member(tally, capture, "rg_had", index, block.hadron[index],
                     (capture.hadron_live >> index) & 1, capture.hadron[index], check_dead);
    }
    for (int index = 0; index < kMuons; ++index)
        check_member(tally, capture, "rg_mu", index, block.muon[index],
                     (capture.muon_live >> index) & 1, capture.muon[index], check_dead);

    // track stream
    for (int index = 0; index < kTracks; ++index) {
        const TrackLine& expected = block.track[index];
        std::string field = "rg_trk[" + std::to_string(index) + "]";
        if (!capture.seen[index]) {
            tally.fault(number, region, field, "index never strobed");
            continue;
        }
        tally.check(capture.track_live[index] == expected.live, number, region, field + ".live",
                    std::to_string(expected.live), std::to_string(capture.track_live[index]));
        if (expected.live || check_dead)
            tally.check_word(number, region, field + ".word", expected.word, capture.track[index]);
    }

    // holding
    tally.check(capture.held_members, number, region, "held members",
                "rg_em, rg_had, rg_mu and live bits stable for 22 cycles", "changed");
    tally.check(capture.held_vertex, number, region, "held vertex",
                "rg_vtx_valid, rg_vtx_z stable for 22 cycles", "changed");
}

// ---------------------------------------------------------------- one file
struct Settings {
    Timing timing;
    bool check_dead;
    uint64_t seed;
    int initial_state;
    std::string trace;
};

void run_file(const RegFile& file, const Settings& settings, const Schedule& schedule,
              Tally& tally, int& worst_margin)
{
    tally.note_file(file.path + " (skew " + kSkewNames[settings.timing.skew_mode] + ")");
    for (const EventBlock& event : file.events) {
        std::string fault = consistency_fault(event);
        tally.check(fault.empty(), event.number, -1, "vector file", "lane lines agree with the region blocks",
                    fault);
    }

    // header flags of the model's output frames
    std::vector<std::vector<OutputFrame>> frames;
    std::string error;
    if (read_expected_frames(file.path, frames, error)) {
        for (std::size_t event = 0; event < frames.size() && event < file.events.size(); ++event) {
            uint32_t mask = expected_lane_mask(file.events[event]);
            uint32_t overflow = expected_overflow(file.events[event]);
            int differ = 0;
            for (int lane = 0; lane < 8; ++lane) {
                int status = frames[event][lane].status;
                if (!(status & 0x80)
                    && (((status >> 3) & 0xF) != int(overflow) || (status & 7) != int((mask >> (3 * lane)) & 7)))
                    ++differ;
            }
            tally.check(differ == 0, int(event), -1, "vector file",
                        "lane mask and overflow agree with the .exp headers",
                        std::to_string(differ) + " lanes differ");
        }
    } else if (!error.empty()) {
        tally.fault(-1, -1, "input", error);
    } else {
        std::printf("%s: no .exp file, header cross-check not run\n", file.path.c_str());
    }

    // drop and invalidation counts of the model
    std::vector<std::vector<RegionCounts>> counts;
    if (!read_counter_file(file.path, counts, error)) {
        if (!error.empty())
            tally.fault(-1, -1, "input", error);
        else
            std::printf("%s: no .cnt file, counter check not run\n", file.path.c_str());
    }

    auto context = std::make_unique<VerilatedContext>();
    context->randReset(settings.initial_state);
    context->fatalOnError(false);
    context->randSeed(int(settings.seed));

    // The edge pass makes trailers late on purpose, and the regionizer's
    // own late-trailer assertion stands down for it.
    const char* arguments[] = {"tb_regionizer", "+late_trailers"};
    context->commandArgs(settings.timing.skew_mode == kSkewEdges ? 2 : 1, arguments);
    auto top = std::make_unique<Vtb_regionizer>(context.get());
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
    Lane lanes[kLanes];
    int events = int(file.events.size());
    std::vector<Fault> faults(file.events.size());
    if (settings.timing.skew_mode == kSkewEdges)
        faults = choose_faults(file, settings.seed);
    build_lanes(file, settings.timing, schedule, faults, random, lanes);

    // expectations of an event that lost a trailer and masks the lane
    std::vector<EventBlock> expected_events = file.events;
    std::vector<std::vector<RegionCounts>> expected_counts = counts;
    int withheld = 0, late = 0;
    for (int event = 0; event < events; ++event) {
        if (faults[event].lane < 0)
            continue;
        (faults[event].kind == kTrailerWithheld ? withheld : late)++;
        RegionCounts added[kRegions];
        expected_events[event] = masked_event(file.events[event], faults[event].lane, added);
        std::string fault = consistency_fault(expected_events[event]);
        tally.check(fault.empty(), event, -1, "masked lane",
                    "lane " + std::to_string(faults[event].lane) + " masked by the lane-line rules",
                    fault);
        if (event < int(expected_counts.size()))
            for (int region = 0; region < kRegions; ++region)
                for (int kind = 0; kind < 4; ++kind)
                    expected_counts[event][region].invalidated[kind] += added[region].invalidated[kind];
    }
    std::vector<int> outcome(events, -1);   // 0 invalid, 1 lane masked
    int base = kResetCycles + 4;
    std::vector<std::vector<int>> trailer_pops(events + kDrainEvents, std::vector<int>(kLanes, -1));
    std::vector<std::vector<bool>> captured(events, std::vector<bool>(kRegions, false));
    int last = base + (events - 1) * schedule.period + schedule.region_start[3] + kTracks + 4;

    Capture capture;
    int closed_event = -1;
    int closed_region = 0;
    std::vector<int> schedule_errors(events, 0);
    int stray_errors = 0;
    std::vector<std::vector<int>> count_strobes(events, std::vector<int>(kRegions, 0));
    int window_end = 0;
    int pop_faults = 0;
    int overflow_faults = 0;
    int stray_strobes = 0;

    for (int cycle = 0; cycle <= last; ++cycle) {
        int relative = cycle - base;

        // inputs of this cycle
        top->clk = 0;
        top->rst = cycle < kResetCycles;
        if (relative >= 0) {
            top->phase = relative % schedule.period;
            top->phase_valid = 1;
            top->tag = (relative / schedule.period) & 0xFF;
        } else {
            top->phase = 0;
            top->phase_valid = 0;
            top->tag = 0xFF;
        }
        uint32_t avail = 0;
        for (int lane = 0; lane < kLanes; ++lane) {
            Lane& state = lanes[lane];
            bool ready = state.head < state.entries.size()
                         && state.entries[state.head].ready_cycle <= relative;
            uint64_t word = random.next();
            uint64_t control = random.next() & 0xFF;
            if (ready) {
                const Entry& entry = state.entries[state.head];
                word = entry.word;
                control = (uint64_t(entry.trailer ? 1 : 0) << 6) | (uint64_t(entry.slot) << 3);
                avail |= uint32_t(1) << lane;
            }
            put_bits(top->lf_data, 72 * lane, 64, word);
            put_bits(top->lf_data, 72 * lane + 64, 8, control);
        }
        top->lf_avail = avail;
        top->eval();

        // lane FIFO pops
        uint32_t read = top->lf_rd;
        for (int lane = 0; lane < kLanes; ++lane) {
            Lane& state = lanes[lane];
            if ((read >> lane) & 1) {
                if (!((avail >> lane) & 1)) {
                    if (pop_faults++ < 20)
                        tally.fault(relative / schedule.period, -1, "lf_rd",
                                    "lane " + std::to_string(lane) + " popped while empty at cycle "
                                        + std::to_string(relative));
                } else {
                    const Entry& entry = state.entries[state.head];
                    if (entry.trailer)
                        trailer_pops[entry.event][lane] = relative;
                    ++state.head;
                }
            }
            while (state.written < state.entries.size()
                   && state.entries[state.written].write_cycle <= relative)
                ++state.written;
            if (state.written - state.head > std::size_t(kFifoDepth) && overflow_faults++ < 20)
                tally.fault(relative / schedule.period, -1, "lane FIFO",
                            "lane " + std::to_string(lane) + " holds "
                                + std::to_string(state.written - state.head) + " entries at cycle "
                                + std::to_string(relative));
        }

        // region start
        if (top->rg_start && relative >= 0) {
            if (capture.open)
                tally.fault(capture.event, capture.region, "rg_start",
                            "next region started within 22 cycles");
            int best_event = 0, best_region = 0, best_distance = 1 << 30;
            for (int region = 0; region < kRegions; ++region) {
                int offset = relative - schedule.region_start[region];
                int event = (offset + schedule.period / 2 + 100 * schedule.period) / schedule.period - 100;
                int distance = std::abs(offset - event * schedule.period);
                if (distance < best_distance) {
                    best_distance = distance;
                    best_event = event;
                    best_region = region;
                }
            }
            window_end = relative + kTracks;
            capture = Capture();
            capture.event = best_event;
            capture.region = best_region;
            capture.start = relative;
            capture.expected_start = best_event * schedule.period + schedule.region_start[best_region];
            sample_held(*top, capture);
            capture.open = best_event >= 0 && best_event < events;
            if (best_event < 0 && capture.event_valid)
                tally.fault(best_event, best_region, "rg_start",
                            "valid region of an event before the first one");
            if (capture.open && captured[best_event][best_region]) {
                tally.fault(best_event, best_region, "rg_start", "region started twice");
                capture.open = false;
            }
            if (capture.open)
                captured[best_event][best_region] = true;
            if (capture.open && faults[best_event].lane >= 0 && outcome[best_event] < 0)
                outcome[best_event] = capture.event_valid ? 1 : 0;
        }

        // track stream
        if (capture.open && relative - capture.start < kTracks) {
            compare_held(*top, capture);
            int step = relative - capture.start;
            if (top->rg_trk_strobe) {
                int index = top->rg_trk_index;
                ++capture.strobes;
                if (index != step)
                    capture.order = false;
                if (index < kTracks) {
                    capture.seen[index] = true;
                    capture.track[index] = top->rg_trk;
                    capture.track_live[index] = top->rg_trk_live;
                }
            } else {
                capture.order = false;
            }
            if (step == kTracks - 1) {
                const Fault& fault = faults[capture.event];
                check_region(tally, expected_events[capture.event], capture,
                             trailer_pops[capture.event], settings.check_dead,
                             fault.lane < 0 || outcome[capture.event] == 1, fault.lane);
                int margin = capture.start;
                if (capture.region == 0) {
                    for (int lane = 0; lane < kLanes; ++lane)
                        if (lane != fault.lane)
                            margin = std::min(margin, capture.start - trailer_pops[capture.event][lane]);
                    worst_margin = std::min(worst_margin, margin);
                }
                capture.open = false;
                closed_event = capture.event;
                closed_region = capture.region;
            }
        } else if (top->rg_trk_strobe && relative >= window_end) {
            if (stray_strobes++ < 20)
                tally.fault(relative / schedule.period, -1, "rg_trk_strobe",
                            "strobe outside a region window at cycle " + std::to_string(relative));
        }

        // A schedule error belongs to the event whose region 0 is the next
        // to start, up to four cycles after that start.
        if (relative >= 0 && top->rg_schedule_error) {
            int owner = (relative - schedule.region_start[0] - 5 + 100 * schedule.period)
                            / schedule.period - 99;
            if (owner >= 0 && owner < events)
                ++schedule_errors[owner];
            else
                ++stray_errors;
        }

        // counter increments of the region just streamed
        if (relative >= 0 && top->rg_count_strobe && closed_event >= 0
            && closed_event < int(counts.size())) {
            const RegionCounts& expected = expected_counts[closed_event][closed_region];
            ++count_strobes[closed_event][closed_region];
            tally.check(top->rg_count_region == closed_region, closed_event, closed_region,
                        "rg_count_region", std::to_string(closed_region),
                        std::to_string(top->rg_count_region));
            static const char* kKinds[4] = {"track", "EM", "hadron", "muon"};
            bool invalid = faults[closed_event].lane >= 0 && outcome[closed_event] == 0;
            for (int kind = 0; kind < 4 && !invalid; ++kind) {
                tally.check_word(closed_event, closed_region,
                                 std::string("rg_drop_count ") + kKinds[kind],
                                 uint64_t(expected.dropped[kind]),
                                 get_bits(top->rg_drop_count, 6 * kind, 6), 2);
                tally.check_word(closed_event, closed_region,
                                 std::string("rg_invalid_count ") + kKinds[kind],
                                 uint64_t(expected.invalidated[kind]),
                                 get_bits(top->rg_invalid_count, 6 * kind, 6), 2);
            }
        }

        // clock edge
        top->clk = 1;
        top->eval();
        if (context->gotFinish()) {
            tally.fault(relative / schedule.period, -1, "RTL check",
                        "simulation stopped at cycle " + std::to_string(relative)
                            + ", rest of the file not run");
            top->final();
            return;
        }
#if VM_TRACE
        if (trace) {
            trace->dump(uint64_t(cycle) * 2 + 1);
        }
#endif
    }

    for (int event = 0; event < events; ++event)
        for (int region = 0; region < kRegions; ++region) {
            if (!captured[event][region])
                tally.fault(event, region, "rg_start", "region never started");
            if (event < int(counts.size()))
                tally.check(count_strobes[event][region] == 1, event, region, "rg_count_strobe",
                            "1 after the last track", std::to_string(count_strobes[event][region]));
        }
    for (int event = 0; event < events; ++event) {
        const Fault& fault = faults[event];
        if (fault.lane >= 0)
            tally.check(schedule_errors[event] > 0, event, -1, "rg_schedule_error",
                        std::string("asserted for the ")
                            + (fault.kind == kTrailerWithheld ? "withheld" : "late")
                            + " trailer of lane " + std::to_string(fault.lane),
                        "never");
        else
            tally.check(schedule_errors[event] == 0, event, -1, "rg_schedule_error",
                        "never asserted", "asserted in " + std::to_string(schedule_errors[event])
                                              + " cycles");
    }
    tally.check(stray_errors == 0, -1, -1, "rg_schedule_error", "never asserted outside an event",
                "asserted in " + std::to_string(stray_errors) + " cycles");
    if (withheld + late > 0) {
        int invalid = int(std::count(outcome.begin(), outcome.end(), 0));
        int masked = int(std::count(outcome.begin(), outcome.end(), 1));
        std::printf("%s: %d trailers withheld and %d late, %d events went invalid and %d masked "
                    "the lane\n", file.path.c_str(), withheld, late, invalid, masked);
    }

    top->final();
#if VM_TRACE
    if (trace)
        trace->close();
#endif
}

} // namespace

int main(int argc, char** argv)
{
    Options options = parse_options(argc, argv,
                                    {"seed", "skew", "check-dead", "receiver-cycles", "sync-cycles",
                                     "word-offset", "init", "trace"});
    Tally tally;
    if (!options.error.empty()) {
        tally.fault(-1, -1, "command line", options.error);
        return tally.finish();
    }

    Schedule schedule = schedule_of_build();
    Settings settings;
    settings.timing.algo_units = schedule.grade == 7 ? 30 : 25;
    settings.timing.word_offset = int(options.number("word-offset", 12));
    settings.timing.receiver_cycles = int(options.number("receiver-cycles", 2));
    settings.timing.sync_cycles = int(options.number("sync-cycles", 2));

    // Without --skew every file runs twice, with mixed skews and then at the
    // window edges with lost trailers.
    std::vector<int> modes = {kSkewMixed, kSkewEdges};
    if (options.has("skew")) {
        std::string skew = options.value("skew", "");
        auto found = std::find(std::begin(kSkewNames), std::end(kSkewNames), skew);
        if (found == std::end(kSkewNames)) {
            tally.fault(-1, -1, "command line", "unknown --skew " + skew);
            return tally.finish();
        }
        modes = {int(found - std::begin(kSkewNames))};
    }
    settings.check_dead = options.number("check-dead", 0) != 0;
    settings.seed = uint64_t(options.number("seed", 1));
    settings.initial_state = initial_state(options);
    settings.trace = options.value("trace", "");

    std::vector<RegFile> files;
    load_files(options, files, tally);

    int worst_margin = 1 << 30;
    for (int mode : modes)
        for (const RegFile& file : files) {
            settings.timing.skew_mode = mode;
            run_file(file, settings, schedule, tally, worst_margin);
        }
    tally.note_file("");

    std::printf("grade %d, %d files, worst trailer-to-region-0 margin %d cycles\n", schedule.grade,
                int(files.size()), worst_margin == (1 << 30) ? -1 : worst_margin);
    return tally.finish();
}
