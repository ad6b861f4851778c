// ============================================================================
// check.cpp : frame comparison, latency and event period
// ============================================================================

#include "bench.h"

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <map>
#include <sstream>

namespace tb {

// ============================================================================
// Frame helpers
// ============================================================================

pf::FrameBits retag(const pf::FrameBits& frame, int tag)
{
    pf::FrameBits result = frame;
    for (int bit = 0; bit < 8; bit++)
        result[size_t(16 + bit)] = uint8_t((tag >> (7 - bit)) & 1);
    uint16_t crc = pf::crc16(result.data(), pf::kCrcBits);
    for (int bit = 0; bit < 16; bit++)
        result[size_t(pf::kCrcBits + bit)] = uint8_t((crc >> (15 - bit)) & 1);
    return result;
}

bool isIdleFrame(const pf::FrameBits& frame)
{
    if (!pf::frameGood(frame.data()) || pf::frameStatus(frame.data()) != 0x80)
        return false;
    for (uint64_t word : pf::unpackSlots(frame.data()))
        if (word != 0)
            return false;
    return true;
}

bool readCounters(const std::string& path, int events, CounterTotals& totals,
                  std::string& error)
{
    std::ifstream file(path);
    if (!file) {
        error = "cannot open counter file " + path;
        return false;
    }
    std::string line;
    bool header = false;
    int lines = 0;
    while (std::getline(file, line)) {
        if (line.empty() || line[0] == '#')
            continue;
        std::istringstream words(line);
        std::string keyword;
        words >> keyword;
        if (!header) {
            int version = 0;
            if (keyword != "pfcounters" || !(words >> version) || version != 1) {
                error = path + ": missing pfcounters 1 line";
                return false;
            }
            header = true;
            continue;
        }
        int event = -1, region = -1;
        std::array<uint64_t, 9> value{};
        words >> event >> region;
        for (uint64_t& field : value)
            words >> field;
        if (keyword != "count" || !words || region < 0 || region >= 4 || event < 0 ||
            event >= events) {
            error = path + ": bad line " + line;
            return false;
        }
        for (int type = 0; type < 4; type++) {
            totals.dropped[size_t(4 * region + type)] += value[size_t(type)];
            totals.invalidated[size_t(4 * region + type)] += value[size_t(4 + type)];
        }
        totals.overflows[size_t(region)] += value[8];
        lines++;
    }
    if (lines != 4 * events) {
        error = path + ": " + std::to_string(lines) + " count lines for " +
                std::to_string(events) + " events";
        return false;
    }
    return true;
}

// A frame whose candidates went missing after its header left
bool isDamagedFrame(const pf::FrameBits& frame, const pf::FrameBits& model)
{
    for (int bit = 0; bit < 32; bit++)
        if (frame[size_t(bit)] != model[size_t(bit)])
            return false;
    pf::SlotWords got = pf::unpackSlots(frame.data());
    pf::SlotWords want = pf::unpackSlots(model.data());
    for (int slot = 0; slot < pf::kSlots; slot++)
        if (got[size_t(slot)] != want[size_t(slot)] && got[size_t(slot)] != 0)
            return false;
    uint16_t crc = pf::crc16(frame.data(), pf::kCrcBits);
    uint16_t sent = 0;
    for (int bit = 0; bit < 16; bit++)
        sent = uint16_t((sent << 1) | frame[size_t(pf::kCrcBits + bit)]);
    return sent == uint16_t(~crc);
}

static uint16_t crcField(const pf::FrameBits& frame)
{
    uint16_t value = 0;
    for (int bit = 0; bit < 16; bit++)
        value = uint16_t((value << 1) | frame[size_t(pf::kCrcBits + bit)]);
    return value;
}

static uint16_t syncField(const pf::FrameBits& frame)
{
    uint16_t value = 0;
    for (int bit = 0; bit < 16; bit++)
        value = uint16_t((value << 1) | frame[size_t(bit)]);
    return value;
}

// one line per differing field
static void printDifferences(int64_t event, int lane, const pf::FrameBits& expected,
                             const pf::FrameBits& got, int& printed)
{
    auto line = [&](const std::string& field, const std::string& want, const std::string& have) {
        if (++printed <= 200)
            std::printf("FAIL event %lld lane %d %s: expected %s, got %s\n", (long long)event,
                        lane, field.c_str(), want.c_str(), have.c_str());
    };

    if (syncField(expected) != syncField(got))
        line("header sync", pf::hexWord(syncField(expected), 4), pf::hexWord(syncField(got), 4));
    if (pf::frameTag(expected.data()) != pf::frameTag(got.data()))
        line("header tag", pf::hexWord(uint64_t(pf::frameTag(expected.data())), 2),
             pf::hexWord(uint64_t(pf::frameTag(got.data())), 2));
    if (pf::frameStatus(expected.data()) != pf::frameStatus(got.data()))
        line("header status", pf::hexWord(uint64_t(pf::frameStatus(expected.data())), 2),
             pf::hexWord(uint64_t(pf::frameStatus(got.data())), 2));
    pf::SlotWords want = pf::unpackSlots(expected.data());
    pf::SlotWords have = pf::unpackSlots(got.data());
    for (int slot = 0; slot < pf::kSlots; slot++)
        if (want[size_t(slot)] != have[size_t(slot)])
            line("slot " + std::to_string(slot), pf::hexWord(want[size_t(slot)], 16),
                 pf::hexWord(have[size_t(slot)], 16));
    if (crcField(expected) != crcField(got))
        line("CRC", pf::hexWord(crcField(expected), 4), pf::hexWord(crcField(got), 4));
}

// ============================================================================
// Framing before the first marker
// ============================================================================

// A transmitter sends no frame before its phase counter loads. Its first
// frame starts one event period ahead of event 0's, at the output frame
// start phase of the period the load begins, and the framing then runs
// without a restart. Bits are given from event 0's nominal frame start.
static std::string framingStartFault(const std::vector<OutputFrame>& frames,
                                     const std::vector<int64_t>& restarts, int64_t nominalStart,
                                     int64_t firstFrame, int64_t restartLimit)
{
    int early = 0;
    int64_t earliest = 0;
    bool present = false;
    for (const OutputFrame& frame : frames) {
        if (frame.startBit < firstFrame && early++ == 0)
            earliest = frame.startBit;
        present = present || frame.startBit == firstFrame;
    }
    if (early)
        return "sent " + std::to_string(early) + " frames ahead of its first frame at bit " +
               std::to_string(firstFrame - nominalStart) + ", the earliest at bit " +
               std::to_string(earliest - nominalStart);

    for (int64_t bit : restarts)
        if (bit < restartLimit)
            return "restarted its framing at bit " + std::to_string(bit - nominalStart);

    if (!present)
        return "sent no frame at bit " + std::to_string(firstFrame - nominalStart) +
               ", one event period ahead of event 0's frame";
    return "";
}

// ============================================================================
// Comparison
// ============================================================================

void Scenario::expectations(Bench& bench)
{
    (void)bench;
}

static int64_t floorDivide(int64_t value, int64_t divisor)
{
    int64_t quotient = value / divisor;
    if ((value % divisor != 0) && ((value < 0) != (divisor < 0)))
        quotient--;
    return quotient;
}

void Bench::compare(RunSummary& summary)
{
    int count = events();
    int printed = 0;
    int64_t nominal = 4 * int64_t(grade_.outFrameStart);
    std::vector<std::array<const OutputFrame*, pf::kOutputLanes>> assigned(static_cast<size_t>(count));
    for (auto& row : assigned)
        row.fill(nullptr);

    if (!started()) {
        fail("the design never came up, no frame compared");
        summary.failed = count * pf::kOutputLanes;
        summary.compared = summary.failed;
        return;
    }

    // Output frames are back to back, so each falls in the event period of
    // exactly one event. Frames ahead of event 0's must be idle.
    int early = 0;
    for (int lane = 0; lane < pf::kOutputLanes; lane++) {
        for (const OutputFrame& frame : frames_[size_t(lane)]) {
            int64_t relative = frame.startBit - eventStartBit(0, lane / 2) - nominal;
            int64_t event = floorDivide(relative + kEventBits / 2, kEventBits);
            if (event < 0) {
                summary.compared++;
                early++;
                if (isIdleFrame(frame.bits)) {
                    summary.passed++;
                } else {
                    summary.failed++;
                    if (++printed <= 200)
                        std::printf("FAIL lane %d frame at bit %lld before event 0's output "
                                    "is not idle: %s\n", lane,
                                    (long long)(frame.startBit - eventStartBit(0, lane / 2)),
                                    pf::frameHex(frame.bits).c_str());
                }
                continue;
            }
            if (event >= count)
                continue;
            if (assigned[size_t(event)][size_t(lane)]) {
                summary.failed++;
                if (++printed <= 200)
                    std::printf("FAIL event %lld lane %d: two frames in one event period\n",
                                (long long)event, lane);
                continue;
            }
            assigned[size_t(event)][size_t(lane)] = &frame;
        }
    }

    // every frame at one fixed offset from its event's nominal frame start
    std::map<int64_t, int> offsets;
    for (int event = 0; event < count; event++)
        for (int lane = 0; lane < pf::kOutputLanes; lane++)
            if (const OutputFrame* frame = assigned[size_t(event)][size_t(lane)])
                if (expect[size_t(event)][size_t(lane)].allowed == kAllowModel)
                    offsets[frame->startBit - eventStartBit(event, lane / 2)]++;
    if (offsets.size() > 1) {
        std::string list;
        for (const auto& entry : offsets)
            list += " " + std::to_string(entry.first) + " (" + std::to_string(entry.second) + ")";
        fail("output frames start at more than one offset from their input, in bits:" + list);
    }
    if (!offsets.empty())
        summary.outputOffsetBits = offsets.rbegin()->first;

    for (int event = 0; event < count; event++) {
        for (int lane = 0; lane < pf::kOutputLanes; lane++) {
            const Expectation& rule = expect[size_t(event)][size_t(lane)];
            const OutputFrame* frame = assigned[size_t(event)][size_t(lane)];
            const pf::FrameBits& model = expectedFrames[size_t(event)][size_t(lane)];
            if (!frame) {
                if (rule.allowed & kAllowAbsent)
                    continue;
                summary.compared++;
                summary.failed++;
                if (++printed <= 200)
                    std::printf("FAIL event %d lane %d: no frame\n", event, lane);
                continue;
            }

            summary.compared++;
            bool modelMatch = (rule.allowed & kAllowModel) && frame->bits == model;
            bool idleMatch = (rule.allowed & kAllowIdle) && isIdleFrame(frame->bits);
            bool damagedMatch = (rule.allowed & kAllowDamaged) &&
                                isDamagedFrame(frame->bits, model);
            // a frame cut short fails its CRC, and the next layer drops it
            bool cutMatch = (rule.allowed & kAllowAbsent) && !pf::frameGood(frame->bits.data());
            bool otherMatch = (rule.allowed & kAllowOther) &&
                              frame->bits == otherFrames[size_t(event)][size_t(lane)];
            if (modelMatch || idleMatch || damagedMatch || cutMatch || otherMatch) {
                summary.passed++;
                if (rule.boundary) {
                    if (modelMatch)
                        summary.boundaryModel++;
                    else if (idleMatch)
                        summary.boundaryIdle++;
                    else
                        summary.boundaryOther++;
                }
                continue;
            }

            summary.failed++;
            if (rule.allowed & kAllowModel) {
                printDifferences(event, lane, model, frame->bits, printed);
            } else if (rule.allowed == kAllowDamaged) {
                if (++printed <= 200)
                    std::printf("FAIL event %d lane %d: expected the model's header, null or "
                                "model slots and an inverted CRC, got status %02X tag %02X, "
                                "CRC %s\n", event, lane, pf::frameStatus(frame->bits.data()),
                                pf::frameTag(frame->bits.data()),
                                pf::frameGood(frame->bits.data()) ? "good" : "bad");
            } else if (++printed <= 200) {
                std::printf("FAIL event %d lane %d: expected an idle frame, got status %02X "
                            "tag %02X\n", event, lane, pf::frameStatus(frame->bits.data()),
                            pf::frameTag(frame->bits.data()));
            }
        }
    }
    if (printed > 200)
        std::printf("FAIL %d further differences not printed\n", printed - 200);
    received = assigned;
    if (early)
        note(std::to_string(early) + " frames before event 0's output checked idle");
    // The framing starts once, one event period ahead of event 0's output.
    int64_t first = eventStartBit(0) + nominal - kEventBits / 2;
    for (int lane = 0; lane < pf::kOutputLanes; lane++) {
        int64_t start = eventStartBit(0, lane / 2);
        std::string fault = offsets.empty()
                                ? "has no compared frame to place its first frame by"
                                : framingStartFault(frames_[size_t(lane)],
                                                    framingLost_[size_t(lane)], start,
                                                    start + summary.outputOffsetBits -
                                                        kEventBits * (nominal / kEventBits),
                                                    first);
        if (!fault.empty())
            fail("output lane " + std::to_string(lane) + " " + fault);

        int later = 0;
        for (int64_t bit : framingLost_[size_t(lane)])
            later += bit >= first;
        if (later && (!scenario_ || !scenario_->allowsFramingLoss()))
            fail("output lane " + std::to_string(lane) + " lost or restarted its framing " +
                 std::to_string(later) + " times");
    }
}

// ============================================================================
// Latency and event period
// ============================================================================

// Latency runs from the first bit of the earliest lane's frame at the input
// pins to the end of the last bit of the last output frame at the output
// pins, for every event whose frames all match the model.
void Bench::measure(RunSummary& summary)
{
    if (!started())
        return;

    int64_t nominal = 4 * int64_t(grade_.outFrameStart);
    std::vector<std::array<const OutputFrame*, pf::kOutputLanes>> byEvent(static_cast<size_t>(events()));
    for (auto& row : byEvent)
        row.fill(nullptr);
    for (int lane = 0; lane < pf::kOutputLanes; lane++)
        for (const OutputFrame& frame : frames_[size_t(lane)]) {
            int64_t event = floorDivide(frame.startBit - eventStartBit(0, lane / 2) - nominal +
                                        kEventBits / 2, kEventBits);
            if (event >= 0 && event < events())
                byEvent[size_t(event)][size_t(lane)] = &frame;
        }

    double total = 0;
    int worstEvent = -1;
    for (int event = 0; event < events(); event++) {
        bool complete = true;
        Tick last = -1;
        for (int lane = 0; lane < pf::kOutputLanes; lane++) {
            const OutputFrame* frame = byEvent[size_t(event)][size_t(lane)];
            const Expectation& rule = expect[size_t(event)][size_t(lane)];
            if (!frame || !(rule.allowed & kAllowModel) ||
                frame->bits != expectedFrames[size_t(event)][size_t(lane)] ||
                isIdleFrame(frame->bits)) {
                complete = false;
                break;
            }
            last = std::max(last, edgeTime(frame->startBit + kEventBits));
        }
        if (!complete || last < 0)
            continue;

        int64_t firstBit = INT64_MAX;
        for (const pf::LaneInput& lane : input_.events[size_t(event)].lanes)
            if (lane.present)
                firstBit = std::min(firstBit, inputStartBit(event) + lane.skew);
        if (firstBit == INT64_MAX)
            firstBit = inputStartBit(event);
        Tick edge = edgeTime(firstBit);
        if (edge < 0)
            continue;
        Tick cycle = cyclePeriod_[size_t(firstBit / kBitsPerCycle)];
        Tick first = edge - cycle / 24;

        double latency = double(last - first) / double(kTicksPerNs);
        total += latency;
        summary.latencyEvents++;
        if (latency > summary.worstNs) {
            summary.worstNs = latency;
            worstEvent = event;
        }
        if (latency > config_.maxLatencyNs) {
            char text[96];
            std::snprintf(text, sizeof(text), "event %d latency %.1f ns exceeds %.1f ns", event,
                          latency, config_.maxLatencyNs);
            fail(text);
        }
    }
    if (summary.latencyEvents)
        summary.meanNs = total / summary.latencyEvents;
    if (worstEvent >= 0 && config_.verbose)
        note("worst latency at event " + std::to_string(worstEvent));

    // event period from consecutive frames of every lane
    double sum = 0;
    int gaps = 0;
    summary.minPeriodNs = 1e30;
    for (int lane = 0; lane < pf::kOutputLanes; lane++) {
        const std::vector<OutputFrame>& list = frames_[size_t(lane)];
        for (size_t index = 1; index < list.size(); index++) {
            if (list[index].startBit - list[index - 1].startBit != kEventBits)
                continue;
            Tick before = edgeTime(list[index - 1].startBit);
            Tick after = edgeTime(list[index].startBit);
            if (before < 0 || after < 0)
                continue;
            double period = double(after - before) / double(kTicksPerNs);
            sum += period;
            gaps++;
            summary.minPeriodNs = std::min(summary.minPeriodNs, period);
            summary.maxPeriodNs = std::max(summary.maxPeriodNs, period);
        }
    }
    if (gaps)
        summary.periodNs = sum / gaps;
    else
        summary.minPeriodNs = 0;
}

} // namespace tb
