// ============================================================================
// scenario.cpp : resets, clock loss and weight swaps in mid-traffic
// ============================================================================

#include "bench.h"

#include <algorithm>
#include <array>
#include <cstdio>
#include <functional>

namespace tb {

// ============================================================================
// Event life in each domain
// ============================================================================

// Bits from an event's nominal input start during which a reset of a domain
// makes the event invalid. Once the output frame has started, its header has
// left, and a reset can only cut the frame or leave slots missing.
struct Life {
    int64_t begin;
    int64_t end;
};

static Life receiveLife(const Grade&)
{
    return {-8, kEventBits + 11 + 24};
}

static Life transmitLife(const Grade& grade)
{
    int64_t start = 4 * int64_t(grade.outFrameStart);
    return {start, start + kEventBits + 16};
}

static Life algorithmLife(const Grade& grade)
{
    return {20, transmitLife(grade).begin};
}

static Life eventLife(const Grade& grade)
{
    return {-40, transmitLife(grade).begin};
}

// A reset takes effect within 48 bits (100 ns) of the write's answer, and
// the windows above are known to within the guard band.
constexpr int64_t kTakesEffect = 48;
constexpr int64_t kGuard = 80;

enum class Overlap { Clear, Boundary, Affected };

static bool overlaps(int64_t a0, int64_t a1, int64_t b0, int64_t b1)
{
    return a0 <= b1 && b0 <= a1;
}

static Overlap classify(int64_t start, Life life, const ResetRecord& reset)
{
    int64_t begin = start + life.begin;
    int64_t end = start + life.end;
    if (overlaps(begin + kGuard, end - kGuard, reset.assertBit + kTakesEffect, reset.releaseBit))
        return Overlap::Affected;
    if (overlaps(begin - kGuard, end + kGuard, reset.assertBit, reset.releaseBit + kTakesEffect))
        return Overlap::Boundary;
    return Overlap::Clear;
}

// idle (or absent where the transmitters stop) when affected, either that
// or the model's frame on the boundary
static void apply(Expectation& rule, Overlap overlap, unsigned idle)
{
    if (overlap == Overlap::Affected) {
        rule.allowed = idle;
        rule.boundary = false;
    } else if (overlap == Overlap::Boundary && !(rule.allowed == idle)) {
        rule.allowed |= idle;
        rule.boundary = true;
    }
}

// A frame on the wire when the reset hits may be whole, cut short or, when
// its header has left, sent with missing slots and an inverted CRC.
static void inFlight(Expectation& rule, int64_t start, const Grade& grade,
                     const ResetRecord& reset)
{
    Life life = transmitLife(grade);
    if (!overlaps(start + life.begin - kGuard, start + life.end + kGuard, reset.assertBit,
                  reset.releaseBit + kTakesEffect))
        return;
    rule.allowed |= kAllowIdle | kAllowAbsent;
    if (rule.allowed & kAllowModel) {
        rule.allowed |= kAllowDamaged;
        rule.boundary = true;
    }
}

// ============================================================================
// Scenario with one reset
// ============================================================================

// Every scenario asserts its reset half an event into event kResetEvent and
// releases it half an event into event kReleaseEvent, by then every lane of
// the scenario file has been aligned for several events.
constexpr int kResetEvent   = 26;
constexpr int kReleaseEvent = 28;

// A timed access is queued this many bits ahead of the time it must reach
// the bus, so that its request frame can leave early enough.
constexpr int64_t kSubmitLead = 3500;

// the bit half an event after the marker of an event
static int64_t halfInto(const Bench& bench, int64_t event)
{
    return (bench.markerCycle(event) + kCyclesPerEvent / 2) * kBitsPerCycle;
}

static int64_t firstMarkerAfter(const Bench& bench, int64_t bit)
{
    for (int64_t event = 0; event < bench.events() + 4; event++)
        if (bench.markerCycle(event) * kBitsPerCycle > bit)
            return event;
    return bench.events();
}

// an event whose eight frames all carry the model's candidates
static bool eventMatches(const Bench& bench, int64_t event)
{
    if (event < 0 || event >= bench.events() || bench.received.size() != size_t(bench.events()))
        return false;
    for (int lane = 0; lane < pf::kOutputLanes; lane++) {
        const OutputFrame* frame = bench.received[size_t(event)][size_t(lane)];
        if (!frame || frame->bits != bench.expectedFrames[size_t(event)][size_t(lane)] ||
            isIdleFrame(frame->bits))
            return false;
    }
    return true;
}

static int matchedEvents(const Bench& bench, int64_t from)
{
    int count = 0;
    for (int64_t event = std::max<int64_t>(from, 0); event < bench.events(); event++)
        count += eventMatches(bench, event);
    return count;
}

class ResetScenario : public Scenario {
public:
    ResetScenario(const char* name, Domain domain, int index)
        : name_(name), domain_(domain), index_(index) {}

    const char* name() const override { return name_; }
    bool checksCounters() const override { return domain_ == Domain::Event; }
    bool allowsFramingLoss() const override { return domain_ == Domain::Word; }

    void cycle(Bench& bench) override
    {
        int64_t now = bench.bitNow();
        if (!requested_ && now >= assertAt(bench) - kSubmitLead) {
            requested_ = true;
            assertReset(bench, assertAt(bench));
        }
        if (!releaseRequested_ && now >= halfInto(bench, releaseEvent_) - kSubmitLead) {
            releaseRequested_ = true;
            releaseReset(bench, halfInto(bench, releaseEvent_));
        }
        if (domain_ == Domain::Event && !anchorRequested_ &&
            now >= halfInto(bench, releaseEvent_ + 4) - kSubmitLead) {
            anchorRequested_ = true;
            anchorTag(bench, releaseEvent_ + 4);
        }
    }

    void expectations(Bench& bench) override;
    void judge(Bench& bench) override;
    int revision() const override { return revision_; }

protected:
    // the bit at which the asserting write reaches the bus
    virtual int64_t assertAt(Bench& bench) { return halfInto(bench, kResetEvent); }

    // control register value that holds this scenario's reset
    uint32_t controlBits() const
    {
        if (domain_ == Domain::Event)
            return 1u;
        if (domain_ == Domain::Algorithm)
            return 2u;
        if (domain_ == Domain::Word)
            return 4u << index_;
        return 0;
    }

    // a register behind the reset, read to see it refused and then served
    uint32_t probeAddress() const
    {
        switch (domain_) {
        case Domain::Event:     return reg::kEventTag;
        case Domain::Algorithm: return reg::kAlgoStatus;
        case Domain::Word:      return reg::kWordDomain + uint32_t(index_) * 0x100;
        case Domain::Lane:      return reg::kRxLane + uint32_t(index_) * 0x1000;
        default:                return reg::kEventTag;
        }
    }

    void assertReset(Bench& bench, int64_t at);
    void releaseReset(Bench& bench, int64_t at);
    void anchorTag(Bench& bench, int event);

    const char* name_;
    Domain domain_;
    int index_;
    int releaseEvent_ = kReleaseEvent;
    ResetRecord record_;
    bool requested_ = false;
    bool releaseRequested_ = false;
    bool anchorRequested_ = false;
    bool asserted_ = false;
    bool released_ = false;
    bool anchored_ = false;
    int revision_ = 0;
};

void ResetScenario::assertReset(Bench& bench, int64_t at)
{
    record_.domain = domain_;
    record_.index = index_;

    BusOp op;
    op.write = true;
    op.address = domain_ == Domain::Lane ? reg::kLaneReset : reg::kControl;
    op.data = domain_ == Domain::Lane ? 1u << index_ : controlBits();
    op.accessAtBit = at;
    op.label = std::string(domainName(domain_)) + " reset";
    op.done = [this, &bench](const BusResult& result) {
        if (result.error)
            bench.fail(std::string(name_) + ": reset write answered code " +
                       std::to_string(result.value));
        record_.assertBit = result.answerBit;
        asserted_ = true;
        // until the release is answered, take the one planned
        record_.releaseBit = bench.eventStartBit(releaseEvent_) + kEventBits / 2 + 16;
        revision_++;
    };
    bench.enqueue(std::move(op));

    // no port accepts a transfer while the logic behind it is in reset
    BusOp probe;
    probe.address = probeAddress();
    probe.endsBatch = true;
    probe.label = "probe in reset";
    probe.done = [this, &bench](const BusResult& result) {
        if (!result.error || result.value != reg::kCodeReset)
            bench.fail(std::string(name_) + ": access during the reset answered " +
                       (result.error ? "code " + std::to_string(result.value) : "without error"));
    };
    bench.enqueue(std::move(probe));
}

void ResetScenario::releaseReset(Bench& bench, int64_t at)
{
    BusOp op;
    op.write = true;
    op.address = domain_ == Domain::Lane ? reg::kLaneReset : reg::kControl;
    op.data = 0;
    op.accessAtBit = at;
    op.label = std::string(domainName(domain_)) + " release";
    op.done = [this, &bench](const BusResult& result) {
        if (result.error)
            bench.fail(std::string(name_) + ": release write answered code " +
                       std::to_string(result.value));
        record_.releaseBit = result.answerBit;
        released_ = true;
        revision_++;
    };
    bench.enqueue(std::move(op));

    // The access right behind the release in the same request meets the
    // release while it crosses, and must be held, never refused.
    BusOp probe;
    probe.address = probeAddress();
    probe.endsBatch = true;
    probe.label = "probe after release";
    probe.done = [this, &bench](const BusResult& result) {
        if (result.error)
            bench.fail(std::string(name_) + ": first access after the reset answered code " +
                       std::to_string(result.value));
    };
    bench.enqueue(std::move(probe));
}

// The read is served half an event after the marker of the given event, so
// the tag it returns belongs to that event.
void ResetScenario::anchorTag(Bench& bench, int event)
{
    BusOp op;
    op.address = reg::kEventTag;
    op.accessAtBit = halfInto(bench, event);
    op.label = "tag anchor";
    op.done = [this, &bench, event](const BusResult& result) {
        int64_t marker = bench.markerCycle(event) * kBitsPerCycle;
        int64_t next = bench.markerCycle(event + 1) * kBitsPerCycle;
        if (result.error || result.requestBit < marker + 60 || result.answerBit > next) {
            bench.fail(std::string(name_) + ": event tag read failed or straddled a marker");
            return;
        }
        bench.tagRestartEvent = event - int64_t(result.value & 0xFF);
        anchored_ = true;
        revision_++;
        bench.note("tag 00 after the restart belongs to event " +
                   std::to_string(bench.tagRestartEvent));
    };
    bench.enqueue(std::move(op));
}

// ============================================================================
// Expectations after one reset
// ============================================================================

void ResetScenario::expectations(Bench& bench)
{
    if (!asserted_) {
        if (bench.finishedRun())
            bench.fail(std::string(name_) + ": the reset was not applied");
        return;
    }
    if (!released_ && bench.finishedRun()) {
        bench.fail(std::string(name_) + ": the reset was not released");
        return;
    }
    const Grade& grade = bench.grade();
    const ResetRecord& reset = record_;

    for (int event = 0; event < bench.events(); event++) {
        int64_t start = bench.eventStartBit(event);
        auto& row = bench.expect[size_t(event)];

        switch (domain_) {
        // An event reset stops the markers and restarts the tag, and
        // nothing else. The phase counters run on, so every event goes out
        // as the model's, with the tag rule below.
        case Domain::Control:
        case Domain::Event:
        case Domain::Lane:
        case Domain::ClockLoss:
            break;

        // the output buffers hold both of their sides in reset
        case Domain::Algorithm: {
            Overlap overlap = classify(start, algorithmLife(grade), reset);
            for (Expectation& rule : row) {
                apply(rule, overlap, kAllowIdle);
                inFlight(rule, start, grade, reset);
            }
            break;
        }

        // the receivers invalidate the event, the transmitters cut their
        // own lanes and send idle frames until the next marker
        case Domain::Word: {
            Overlap receive = classify(start, receiveLife(grade), reset);
            for (Expectation& rule : row)
                apply(rule, receive, kAllowIdle);
            int64_t nextMarker = firstMarkerAfter(bench, reset.releaseBit + kTakesEffect);
            ResetRecord held = reset;
            held.releaseBit = bench.markerCycle(nextMarker) * kBitsPerCycle + 40;
            // frames that start while the bank is held are idle or absent
            int64_t frameStart = start + transmitLife(grade).begin;
            bool surely = frameStart >= held.assertBit + kTakesEffect + kGuard &&
                          frameStart <= held.releaseBit - kGuard;
            for (int lane = 2 * index_; lane < 2 * index_ + 2; lane++) {
                Expectation& rule = row[size_t(lane)];
                inFlight(rule, start, grade, held);
                if (surely) {
                    rule.allowed = kAllowIdle | kAllowAbsent;
                    rule.boundary = false;
                }
            }
            break;
        }
        }
    }

    // restarted receivers
    if (domain_ == Domain::Word) {
        int64_t restart = firstMarkerAfter(bench, reset.releaseBit + kTakesEffect);
        int64_t masked = 0;
        while (masked < bench.events() &&
               bench.eventStartBit(masked, index_) + receiveLife(grade).end < reset.assertBit)
            masked++;
        for (int lane = 0; lane < pf::kInputLanes; lane++)
            if (bankOfLane(lane) == index_)
                bench.plan.restarts.push_back({lane, masked, restart, false});
    }
    if (domain_ == Domain::Lane) {
        // masked from the frame in flight at the reset, SCAN(0) on the frame
        // in flight at the release
        int bank = bankOfLane(index_);
        int64_t masked = 0;
        while (masked < bench.events() &&
               bench.eventStartBit(masked, bank) + receiveLife(grade).end < reset.assertBit)
            masked++;
        int64_t restart = 0;
        while (restart < bench.events() &&
               bench.eventStartBit(restart, bank) + kEventBits + 20 <
                   reset.releaseBit + kTakesEffect)
            restart++;
        // The specification leaves open whether the frame in flight at the
        // reset still passes. The bench takes either, for that event only.
        bench.plan.restarts.push_back({index_, masked, restart, masked < restart});
    }

    // Event n carries tag n until the first marker after the release, which
    // starts again at tag 00, and events that lost their marker keep the
    // count of their phase counters.
    if (domain_ == Domain::Event) {
        int64_t tagRestart = bench.tagRestartEvent;
        if (tagRestart < 0 && bench.finishedRun()) {
            bench.fail(std::string(name_) + ": the tag after the restart is unknown");
            return;
        }
        if (tagRestart < 0)
            tagRestart = firstMarkerAfter(bench, reset.releaseBit + kTakesEffect);
        bench.plan.tagRestart = tagRestart;
    }
}

void ResetScenario::judge(Bench& bench)
{
    if (domain_ != Domain::Event || bench.tagRestartEvent < 0)
        return;

    // The tag restart must follow the release at the first marker, and
    // every event around the reset must have been compared as the model's.
    int64_t expected = firstMarkerAfter(bench, record_.releaseBit + kTakesEffect);
    if (bench.tagRestartEvent != expected && bench.tagRestartEvent != expected - 1)
        bench.fail(std::string(name_) + ": tag 00 at event " +
                   std::to_string(bench.tagRestartEvent) + ", the first marker after the " +
                   "release is event " + std::to_string(expected));
    int64_t first = firstMarkerAfter(bench, record_.assertBit) - 3;
    int64_t last = bench.tagRestartEvent + 2;
    int whole = 0;
    for (int64_t event = first; event <= last && event < bench.events(); event++) {
        bool matched = true;
        for (int lane = 0; lane < pf::kOutputLanes; lane++) {
            const OutputFrame* frame = bench.received[size_t(event)][size_t(lane)];
            matched = matched && frame &&
                      frame->bits == bench.expectedFrames[size_t(event)][size_t(lane)];
        }
        whole += matched;
    }
    bench.note(std::string(name_) + ": " + std::to_string(whole) + " of " +
               std::to_string(last - first + 1) + " events around the reset (" +
               std::to_string(first) + " to " + std::to_string(last) + ") as the model's");
}

// ============================================================================
// Algorithm reset inside an output frame
// ============================================================================

// The algorithm domain is reset 300 ns into the output frame of event
// kMidEvent, when its header has gone out with the model's status and region
// 3 of the event is still in the engine. Slot 5 carries region 3 on every
// lane, so every lane must finish the frame with null slots and an inverted
// CRC. Events whose regions meet the reset go out idle, and the events after
// the release match the model again.
constexpr int kMidEvent = 26;
constexpr int64_t kMidFrameBits = 144;   // 300 ns

class MidFrameResetScenario : public ResetScenario {
public:
    MidFrameResetScenario() : ResetScenario("algorithm_reset_midframe", Domain::Algorithm, 0)
    {
        releaseEvent_ = kMidEvent + 4;
    }

    void expectations(Bench& bench) override
    {
        ResetScenario::expectations(bench);
        if (!asserted_)
            return;
        for (Expectation& rule : bench.expect[size_t(kMidEvent)]) {
            rule.allowed = kAllowDamaged;
            rule.boundary = false;
        }
    }

    void judge(Bench& bench) override
    {
        const Grade& grade = bench.grade();
        int64_t frameStart = outputStart(bench);
        int64_t into = record_.assertBit - frameStart;

        // region 3's payload reaches the buffers 60 algorithm cycles after
        // its start, counted from the algorithm phase 0 about 20 bits after
        // the word phase 0
        int64_t region3 = bench.eventStartBit(kMidEvent) + 20 +
                          int64_t(grade.region3Start + 60) * grade.algoCycleFifths / 5;
        bench.note("algorithm reset " + std::to_string(into) + " bits into the output frame " +
                   "of event " + std::to_string(kMidEvent) + ", region 3 payload due " +
                   std::to_string(region3 - frameStart) + " bits into it");
        if (into < 32 + kGuard / 2 || record_.assertBit + kTakesEffect > region3)
            bench.fail("algorithm_reset_midframe: the reset did not land between the header " +
                       std::string("and region 3's payload, the scenario tests nothing"));

        int recovered = matchedEvents(bench, firstMarkerAfter(bench, record_.releaseBit) + 2);
        bench.note("algorithm_reset_midframe: " + std::to_string(recovered) +
                   " events after the release match the model");
        if (recovered < 20)
            bench.fail("algorithm_reset_midframe: only " + std::to_string(recovered) +
                       " events after the release match the model");
    }

protected:
    int64_t outputStart(const Bench& bench) const
    {
        return bench.eventStartBit(kMidEvent) + 4 * int64_t(bench.grade().outFrameStart);
    }

    // The CONTROL write is answered about 8 bits after it reaches the bus.
    int64_t assertAt(Bench& bench) override
    {
        return outputStart(bench) + kMidFrameBits - 8;
    }
};

// ============================================================================
// Clock loss
// ============================================================================

// The machine clock stops for a while in mid-traffic. The design must idle
// its outputs, restart, send idle frames until the first marker after every
// domain is back, give that marker tag 00 and realign every lane from
// SCAN(0), so that each lane is used again 20 events after the restart. The
// upstream frames keep their time to the marker, so the word clock may come
// back with its other phase and the frames then land at other offsets.
struct ClockStop {
    const char* name;
    int event;          // stop in this event
    int cycles;         // machine cycles after its marker
    int64_t ns;         // length of the stop
    bool lockProbe;     // the PLL LOCK outputs are watched through the stop
    bool lineCheck;     // every output line stays 0 until its first frame
};

class ClockLossScenario : public Scenario {
public:
    explicit ClockLossScenario(const ClockStop& stop) : stop_(stop) {}

    const char* name() const override { return stop_.name; }
    int revision() const override { return anchored_ ? 1 : 0; }
    bool checksCounters() const override { return false; }
    bool allowsFramingLoss() const override { return true; }

    void cycle(Bench& bench) override
    {
        int64_t cycle = bench.machineCycle();
        if (cycle == bench.markerCycle(stop_.event) + stop_.cycles && !stopped_) {
            stopped_ = true;
            record_.domain = Domain::ClockLoss;
            record_.assertBit = cycle * kBitsPerCycle + kBitsPerCycle;
            bench.stopMachineClock(stop_.ns * kTicksPerNs);
            poll(bench);
        }

        // the machine-derived domains are released when the start-up ends
        uint32_t running = 0;
        if (stopped_ && releaseBit_ < 0) {
            if (!bench.probe("clock_reset", "running", running))
                bench.fail(std::string(stop_.name) + ": clock_reset.running is not visible");
            else if (running && sawHold_)
                releaseBit_ = bench.bitNow();
            else if (!running)
                sawHold_ = true;
        }

        if (anchorEvent_ >= 0 && bench.bitNow() >= halfInto(bench, anchorEvent_) - kSubmitLead)
            anchor(bench);
    }

    // The output lines are read bit by bit once the clock is back, and on
    // every control edge of the stop while the domains are held.
    void outputBit(Bench& bench, int64_t bit, uint32_t lines) override
    {
        (void)bench;
        if (stop_.lineCheck && stopped_ && bit >= record_.assertBit)
            lines_.push_back(lines);
    }

    // While the reference is stopped the PLL model runs on and holds LOCK,
    // as the device does. Detection must come from the toggle monitor.
    void control(Bench& bench) override
    {
        if (stop_.lineCheck && stopped_ && bench.clockStopped()) {
            uint32_t running = 1;
            if (!bench.probe("clock_reset", "running", running))
                bench.fail(std::string(stop_.name) + ": clock_reset.running is not visible");
            heldSeen_ = heldSeen_ || !running;
            if (heldSeen_) {
                heldSamples_++;
                heldOnes_ |= bench.outputLines();
            }
        }
        if (!stop_.lockProbe || !stopped_ || detected_ || !bench.clockStopped())
            return;
        uint32_t ok = 0, lock = 0, clock = 0;
        if (!bench.probe("clock_monitor", "machine_ok", ok) ||
            !bench.probe("clock_reset", "lock", lock) ||
            !bench.probe("clock_reset", "algo_clk", clock)) {
            bench.fail(std::string(stop_.name) + ": clock monitor or PLL LOCK not visible, " +
                       "the detection cannot be checked");
            detected_ = true;
            return;
        }
        if (samples_ > 0 && clock != lastAlgoClock_)
            algoEdges_++;
        lastAlgoClock_ = clock;
        samples_++;
        lockWhileStopped_ &= (lock & 7) == 7 || !ok;
        if (!ok) {
            detected_ = true;
            lockAtDetection_ = lock & 7;
            detectionSamples_ = samples_;
        }
    }

    void expectations(Bench& bench) override
    {
        int64_t restart = bench.tagRestartEvent;
        if (!stopped_ || !up_ || restart < 0) {
            if (bench.finishedRun())
                bench.fail(std::string(stop_.name) + ": the design did not come back");
            return;
        }
        record_.releaseBit = bench.markerCycle(restart) * kBitsPerCycle;

        // every event in flight at the stop and up to the restart is idle
        Life life = eventLife(bench.grade());
        for (int64_t event = 0; event < restart && event < bench.events(); event++) {
            int64_t start = bench.eventStartBit(event);
            Overlap overlap = classify(start, life, record_);
            if (start + life.end >= record_.assertBit)
                overlap = Overlap::Affected;
            for (Expectation& rule : bench.expect[size_t(event)]) {
                apply(rule, overlap, kAllowIdle | kAllowAbsent);
                inFlight(rule, start, bench.grade(), record_);
            }
        }

        int64_t masked = 0;
        while (masked < bench.events() &&
               bench.eventStartBit(masked) + receiveLife(bench.grade()).end < record_.assertBit)
            masked++;
        for (int lane = 0; lane < pf::kInputLanes; lane++)
            bench.plan.restarts.push_back({lane, masked, restart, false});
        bench.plan.tagRestart = restart;
    }

    void judge(Bench& bench) override
    {
        std::string name = stop_.name;
        int64_t restart = bench.tagRestartEvent;
        if (restart < 0 || releaseBit_ < 0) {
            bench.fail(name + ": the restart was not seen");
            return;
        }

        if (stop_.lockProbe) {
            if (!detected_)
                bench.fail(name + ": the clock monitor never reported the loss");
            else if (lockAtDetection_ != 7 || !lockWhileStopped_)
                bench.fail(name + ": PLL LOCK was " + std::to_string(lockAtDetection_) +
                           " when the monitor reported the loss, the detection through " +
                           "the toggle monitor is not shown");
            else if (algoEdges_ == 0)
                bench.fail(name + ": the algorithm clock stopped with its reference, the " +
                           "PLL model does not run on");
            else
                bench.note(name + ": loss reported " + std::to_string(detectionSamples_) +
                           " control cycles into the stop with every PLL LOCK still high and " +
                           "the algorithm clock running");
        }

        if (stop_.lineCheck)
            judgeLines(bench);

        // Between the release and the output of the tag 00 event the
        // transmitters send idle frames, never silence or candidates.
        int64_t from = releaseBit_ + 100;
        int64_t until = bench.eventStartBit(restart) + 4 * int64_t(bench.grade().outFrameStart) -
                        kEventBits / 2;
        for (int lane = 0; lane < pf::kOutputLanes; lane++) {
            int idle = 0;
            for (const OutputFrame& frame : bench.framesOf(lane)) {
                if (frame.startBit < from || frame.startBit >= until)
                    continue;
                if (isIdleFrame(frame.bits)) {
                    idle++;
                } else {
                    bench.fail(name + ": output lane " + std::to_string(lane) + " sent a frame " +
                               "that is not idle before the first marker after the restart, " +
                               "status " + pf::hexWord(uint64_t(pf::frameStatus(frame.bits.data())), 2));
                }
            }
            if (idle == 0)
                bench.fail(name + ": output lane " + std::to_string(lane) + " sent no idle " +
                           "frame between the restart and the first marker");
        }

        // Every lane runs from SCAN(0) at the restart and is used again 20
        // events later, and those events must match the model.
        const std::vector<pf::EventLanes>& views = bench.views();
        int64_t used = restart + 20;
        if (used >= bench.events()) {
            bench.fail(name + ": the file ends before the lanes are used again");
            return;
        }
        for (int lane = 0; lane < pf::kInputLanes; lane++)
            if (views[size_t(used - 1)][size_t(lane)].used || !views[size_t(used)][size_t(lane)].used)
                bench.fail(name + ": lane " + std::to_string(lane) + " is not first used at " +
                           "event " + std::to_string(used) + " in the model");
        int matched = matchedEvents(bench, used);
        bench.note(name + ": tag 00 at event " + std::to_string(restart) + ", " +
                   std::to_string(matched) + " events from " + std::to_string(used) +
                   " with every lane used match the model");
        if (matched < bench.events() - used - 1)
            bench.fail(name + ": only " + std::to_string(matched) + " events after the " +
                       "realignment match the model");
    }

private:
    // A transmitter holds its line at 0 from the loss until its first frame
    // after the restart, the first edges of its clocks included.
    void judgeLines(Bench& bench)
    {
        std::string name = stop_.name;
        if (heldSamples_ == 0)
            bench.fail(name + ": the output lines were never read while the domains were held");
        for (int lane = 0; lane < pf::kOutputLanes; lane++) {
            if (heldOnes_ >> lane & 1)
                bench.fail(name + ": output lane " + std::to_string(lane) + " was at 1 while " +
                           "the machine-derived domains were held in the stop");
            const OutputFrame* first = nullptr;
            for (const OutputFrame& frame : bench.framesOf(lane))
                if (!first && frame.startBit >= record_.assertBit)
                    first = &frame;
            if (!first) {
                bench.fail(name + ": output lane " + std::to_string(lane) + " sent no frame " +
                           "after the restart");
                continue;
            }
            int64_t end = first->startBit - record_.assertBit;
            int ones = 0;
            int64_t firstOne = -1;
            for (int64_t index = 0; index < end && index < int64_t(lines_.size()); index++)
                if (lines_[size_t(index)] >> lane & 1) {
                    ones++;
                    if (firstOne < 0)
                        firstOne = index;
                }
            if (end > int64_t(lines_.size()))
                bench.fail(name + ": output lane " + std::to_string(lane) + " was not read up " +
                           "to its first frame after the restart");
            if (ones)
                bench.fail(name + ": output lane " + std::to_string(lane) + " carried " +
                           std::to_string(ones) + " bits at 1 between the clock loss and its " +
                           "first frame after the restart, the first " +
                           std::to_string(firstOne * kMachinePeriod / kBitsPerCycle /
                                          kTicksPerNs) + " ns after the clock returned");
        }
        bench.note(name + ": output lines read on " + std::to_string(heldSamples_) +
                   " control edges of the stop and on " + std::to_string(lines_.size()) +
                   " bits from the return");
    }

    void poll(Bench& bench)
    {
        BusOp op;
        op.address = reg::kStatus;
        op.label = "status after clock loss";
        op.done = [this, &bench](const BusResult& result) {
            uint32_t status = result.value;
            bool up = !result.error && reg::domainsUp(status);
            bool seenLoss = !(status >> 3 & 1) || (status >> 4 & 1);
            if (seenLoss)
                lossSeen_ = true;
            if (up && lossSeen_) {
                up_ = true;
                int64_t event = 0;
                while (bench.markerCycle(event) <= bench.machineCycle() + 2)
                    event++;
                anchorEvent_ = event + 3;
                return;
            }
            if (++polls_ > 4000) {
                bench.fail(std::string(stop_.name) + ": design not back after the restart, " +
                           "status " + pf::hexWord(status, 8));
                return;
            }
            poll(bench);
        };
        bench.enqueue(std::move(op));
    }

    void anchor(Bench& bench)
    {
        int event = int(anchorEvent_);
        anchorEvent_ = -1;
        BusOp op;
        op.address = reg::kEventTag;
        op.accessAtBit = halfInto(bench, event);
        op.label = "tag anchor";
        op.done = [this, &bench, event](const BusResult& result) {
            int64_t marker = bench.markerCycle(event) * kBitsPerCycle;
            int64_t next = bench.markerCycle(event + 1) * kBitsPerCycle;
            if (result.error || result.requestBit < marker + 60 || result.answerBit > next) {
                bench.fail(std::string(stop_.name) + ": event tag read failed or straddled a " +
                           "marker");
                return;
            }
            bench.tagRestartEvent = event - int64_t(result.value & 0xFF);
            anchored_ = true;
            bench.note("tag 00 after the restart belongs to event " +
                       std::to_string(bench.tagRestartEvent));
        };
        bench.enqueue(std::move(op));
    }

    ClockStop stop_;
    ResetRecord record_;
    bool stopped_ = false;
    bool up_ = false;
    bool lossSeen_ = false;
    bool anchored_ = false;
    bool sawHold_ = false;
    int polls_ = 0;
    int64_t anchorEvent_ = -1;
    int64_t releaseBit_ = -1;

    bool detected_ = false;
    bool lockWhileStopped_ = true;
    uint32_t lockAtDetection_ = 0;
    uint32_t lastAlgoClock_ = 0;
    int samples_ = 0;
    int detectionSamples_ = 0;
    int algoEdges_ = 0;

    std::vector<uint32_t> lines_;    // from the first bit after the stop
    bool heldSeen_ = false;
    int heldSamples_ = 0;
    uint32_t heldOnes_ = 0;
};

// ============================================================================
// Short machine clock gaps
// ============================================================================

// The machine clock stays low for a few cycles, far below the 64 control
// cycles of a loss, and resumes on its grid. The event clock runs on, so the
// next marker comes late against it and every phase counter reloads once
// with a phase error. Events in flight from the gap to the reload may go out
// idle or cut, and every later event must match the model with its own tag,
// on the lanes and in EVENT_TAG. The marker toggle must flip once per event.
struct Gap {
    const char* name;
    int cycles;          // machine cycles after the marker's cycle
    int length8;         // gap in machine cycles, grade 8
    int length7;         // grade 7
    bool holdMarker;     // the marker stays high through the gap
};

constexpr int kGapEvent = 26;

// The counters reload at the word phase 0 that the first marker after the
// gap starts.
constexpr int64_t kReloadBits = kFrameOffsetBits + kFrameToPhaseZeroBits;

class MachineGapScenario : public Scenario {
public:
    explicit MachineGapScenario(const Gap& gap) : gap_(gap) {}

    const char* name() const override { return gap_.name; }
    int revision() const override { return gapBit_ >= 0 ? 1 : 0; }
    bool checksCounters() const override { return false; }
    bool allowsFramingLoss() const override { return true; }

    void cycle(Bench& bench) override
    {
        int64_t cycle = bench.machineCycle();
        if (gapBit_ < 0 && cycle == bench.markerCycle(kGapEvent) + gap_.cycles) {
            int length = bench.grade().number == 7 ? gap_.length7 : gap_.length8;
            bench.gapMachineClock(length, gap_.holdMarker);
            gapBit_ = (cycle + 1) * kBitsPerCycle;
            bench.allowPhaseMoves(reloadBit(bench) + kEventBits);
            bench.note(std::string(gap_.name) + ": machine clock gap of " +
                       std::to_string(length) + " cycles after cycle " +
                       std::to_string(gap_.cycles) + " of event " + std::to_string(kGapEvent) +
                       (gap_.holdMarker ? ", marker held" : ""));
        }

        int64_t now = bench.bitNow();
        for (size_t index = 0; index < kTagEvents.size(); index++)
            if (!tagRead_[index] && now >= halfInto(bench, kTagEvents[index]) - kSubmitLead) {
                tagRead_[index] = true;
                readTag(bench, kTagEvents[index]);
            }
        if (!countersRead_ && now >= halfInto(bench, kGapEvent + 10) - kSubmitLead) {
            countersRead_ = true;
            readPhaseErrors(bench);
        }

        // half an event after each marker
        int64_t since = cycle - bench.markerCycle(0) - kCyclesPerEvent / 2;
        if (since >= 0 && since % kCyclesPerEvent == 0)
            checkToggle(bench, since / kCyclesPerEvent);
    }

    void control(Bench& bench) override
    {
        uint32_t toggle = 0;
        if (!bench.probe("clock_reset", "marker_toggle", toggle)) {
            if (!toggleHidden_)
                bench.fail(std::string(gap_.name) + ": clock_reset.marker_toggle is not visible");
            toggleHidden_ = true;
            return;
        }
        if (toggleSeen_ && toggle != lastToggle_)
            flips_++;
        lastToggle_ = toggle;
        toggleSeen_ = true;
    }

    void expectations(Bench& bench) override
    {
        if (gapBit_ < 0) {
            if (bench.finishedRun())
                bench.fail(std::string(gap_.name) + ": the gap was not made");
            return;
        }
        ResetRecord record;
        record.assertBit = gapBit_;
        record.releaseBit = reloadBit(bench);
        // An event in flight from the gap to the reload may go out as the
        // model's, idle or cut. One whose input frames the gap cut may also
        // go out with every lane masked.
        Life life = eventLife(bench.grade());
        for (int64_t event = 0; event < bench.events(); event++) {
            int64_t start = bench.eventStartBit(event);
            bool touched = classify(start, life, record) != Overlap::Clear;
            int64_t input = bench.inputStartBit(event);
            bool cut = gapBit_ > input + receiveLife(bench.grade()).begin &&
                       gapBit_ < input + kEventBits + 11;
            if (cut)
                bench.plan.badEvents.push_back(event);
            for (Expectation& rule : bench.expect[size_t(event)]) {
                if (touched) {
                    rule.allowed |= kAllowIdle | kAllowAbsent | kAllowDamaged;
                    rule.boundary = true;
                }
                if (cut)
                    rule.allowed |= kAllowOther;
                inFlight(rule, start, bench.grade(), record);
            }
        }
    }

    void judge(Bench& bench) override
    {
        std::string name = gap_.name;
        int64_t first = kGapEvent + 2;
        int matched = matchedEvents(bench, first);
        int wanted = bench.events() - int(first);
        bench.note(name + ": " + std::to_string(matched) + " of " + std::to_string(wanted) +
                   " events from event " + std::to_string(first) + " match the model with " +
                   "their own tags, marker toggle flipped " + std::to_string(flips_) + " times");
        if (matched < wanted)
            bench.fail(name + ": only " + std::to_string(matched) + " of " +
                       std::to_string(wanted) + " events from event " + std::to_string(first) +
                       " match the model with their own tags");
        for (size_t index = 0; index < kTagEvents.size(); index++)
            if (!tagJudged_[index])
                bench.fail(name + ": EVENT_TAG was not read in event " +
                           std::to_string(kTagEvents[index]));
        if (!countersJudged_)
            bench.fail(name + ": the phase error counters were not read");
    }

private:
    static constexpr std::array<int, 3> kTagEvents = {kGapEvent - 2, kGapEvent + 2,
                                                      kGapEvent + 6};

    int64_t reloadBit(const Bench& bench) const
    {
        return bench.markerCycle(kGapEvent + 1) * kBitsPerCycle + kReloadBits;
    }

    // The read is served half an event after the marker, so the tag it
    // returns belongs to that event.
    void readTag(Bench& bench, int event)
    {
        BusOp op;
        op.address = reg::kEventTag;
        op.accessAtBit = halfInto(bench, event);
        op.label = "event tag";
        op.done = [this, &bench, event](const BusResult& result) {
            std::string name = gap_.name;
            size_t index = size_t(std::find(kTagEvents.begin(), kTagEvents.end(), event) -
                                  kTagEvents.begin());
            tagJudged_[index] = true;
            int64_t marker = bench.markerCycle(event) * kBitsPerCycle;
            int64_t next = bench.markerCycle(event + 1) * kBitsPerCycle;
            if (result.error || result.requestBit < marker + 60 || result.answerBit > next) {
                bench.fail(name + ": EVENT_TAG read in event " + std::to_string(event) +
                           " failed or straddled a marker");
                return;
            }
            if ((result.value & 0xFF) != uint32_t(event & 0xFF))
                bench.fail(name + ": EVENT_TAG reads 8'h" + pf::hexWord(result.value & 0xFF, 2) +
                           " half an event after the marker of event " + std::to_string(event) +
                           ", expected 8'h" + pf::hexWord(uint32_t(event & 0xFF), 2));
        };
        bench.enqueue(std::move(op));
    }

    // every phase counter reloads once with a phase error
    void readPhaseErrors(Bench& bench)
    {
        std::vector<std::pair<uint32_t, std::string>> counters = {
            {reg::kAlgoCounter + reg::kPhaseCounter, "ALGO_PHASE_ERRORS"}};
        for (int bank = 0; bank < kWordBanks; bank++)
            counters.emplace_back(reg::kWordDomain + uint32_t(bank) * 0x100 + 1,
                                  "WORD_PHASE_ERRORS of word domain " + std::to_string(bank));
        for (size_t index = 0; index < counters.size(); index++) {
            BusOp op;
            op.address = counters[index].first;
            op.label = counters[index].second;
            bool last = index + 1 == counters.size();
            std::string what = counters[index].second;
            op.done = [this, &bench, what, last](const BusResult& result) {
                countersJudged_ = countersJudged_ || last;
                if (result.error || result.value != 1)
                    bench.fail(std::string(gap_.name) + ": " + what + " reads " +
                               (result.error ? "code " + std::to_string(result.value)
                                             : std::to_string(result.value)) +
                               " after the gap, expected 1");
            };
            bench.enqueue(std::move(op));
        }
    }

    void checkToggle(Bench& bench, int64_t event)
    {
        int flips = flips_ - counted_;
        counted_ = flips_;
        if (flips != 1 && !toggleHidden_)
            bench.fail(std::string(gap_.name) + ": the marker toggle flipped " +
                       std::to_string(flips) + " times for event " + std::to_string(event));
    }

    Gap gap_;
    int64_t gapBit_ = -1;
    std::array<bool, 3> tagRead_{};
    std::array<bool, 3> tagJudged_{};
    bool countersRead_ = false;
    bool countersJudged_ = false;
    bool toggleHidden_ = false;
    bool toggleSeen_ = false;
    uint32_t lastToggle_ = 0;
    int flips_ = 0;
    int counted_ = 0;
};

// ============================================================================
// Weight swap racing the table writes
// ============================================================================

// Bank 1 is loaded with table B before the run. Half an event into event
// kSwapEvent a swap is requested, which event kSwapEvent is the first to
// take, and table C is written at once into bank 0, the bank that the swap
// leaves idle but that region 3 of the event before still reads. The writes
// must be held while the swap is busy, so that event still matches the model
// with the old table in every region. When the writes are done, a second
// swap brings table C in. Both tables differ from the default in every
// entry that the neutrals of events 27 to 30 look up, and nowhere else.
constexpr int kSwapEvent = 28;
constexpr int kTableEvents = 2;

// The swap reaches the bus this many bits after the nominal frame start of
// its event, after region 0 of the event before, so that the status read and
// the first table write behind it come before region 3 of that event.
constexpr int64_t kSwapBits = 150;

class WeightSwapRaceScenario : public Scenario {
public:
    const char* name() const override { return "weight_swap_race"; }
    // the table writes over Ethernet leave the second swap late in a short file
    bool longInput() const override { return true; }
    int revision() const override { return secondEvent_ >= 0 ? 1 : 0; }

    void start(Bench& bench) override
    {
        for (const pf::EventInput& event : bench.input().events)
            if (!event.swapFile.empty()) {
                bench.fail("weight_swap_race: the scenario file must not swap tables itself");
                return;
            }
        const pf::WeightTable& original = bench.initialTable();
        std::vector<pf::EventResult> results = bench.runModel(ModelPlan(), false, nullptr);

        // entries read after the request by the event before come first
        std::vector<int> order;
        std::array<bool, pf::kTableSize> taken{};
        auto take = [&](const pf::EventResult& result, int firstRegion) {
            for (int region = firstRegion; region < pf::kRegions; region++) {
                const pf::RegionResult& output = result.regions[size_t(region)];
                for (int source = 0; source < 22; source++) {
                    if (output.neutralPt[size_t(source)] <= 0)
                        continue;
                    int index = pf::weightIndex(output.pileupSum[size_t(source)],
                                                source < pf::kMaxEm ? 1 : 0);
                    if (!taken[size_t(index)]) {
                        taken[size_t(index)] = true;
                        order.push_back(index);
                    }
                }
            }
        };
        // The rest follow in index order, so that neighbours share one
        // operation of the request. Events up to kTableEvents after the swap
        // take part, so that table C is in well before the file ends.
        take(results[size_t(kSwapEvent - 1)], 1);
        racing_ = int(order.size());
        for (int event = kSwapEvent - 1; event <= kSwapEvent + kTableEvents && event < bench.events();
             event++)
            take(results[size_t(event)], 0);
        std::sort(order.begin() + racing_, order.end());
        if (racing_ == 0) {
            bench.fail("weight_swap_race: event " + std::to_string(kSwapEvent - 1) + " reads " +
                       "no weight after region 0, the race cannot show");
            return;
        }

        tableB_ = original;
        tableC_ = original;
        for (int index : order) {
            tableB_.entry[size_t(index)] = (original.entry[size_t(index)] + 64) % 257;
            tableC_.entry[size_t(index)] = (original.entry[size_t(index)] + 160) % 257;
        }
        order_ = order;
        bench.note("weight_swap_race: " + std::to_string(order.size()) + " table entries, " +
                   std::to_string(racing_) + " of them read by event " +
                   std::to_string(kSwapEvent - 1) + " after its region 0");

        for (int index : order_) {
            bench.holdStart(1);
            bench.enqueue(tableWrite(bench, index, tableB_.entry[size_t(index)], "table B",
                                     [&bench](const BusResult&) { bench.holdStart(-1); }));
        }
    }

    // The swap, the status read and the first table writes go out in one
    // request, so the writes reach the bus right behind the swap.
    void cycle(Bench& bench) override
    {
        int64_t now = bench.bitNow();
        if (!firstSent_ && now >= bench.eventStartBit(kSwapEvent) + kSwapBits - kSubmitLead) {
            firstSent_ = true;
            requestSwap(bench, kSwapEvent, firstSwap_);
            readStatus(bench, "weight_swap_race: ALGO_STATUS right after the first swap",
                       2, 2);

            // Table C goes to the bank the swap leaves idle, at once.
            for (size_t position = 0; position < order_.size(); position++) {
                int index = order_[position];
                bool last = position + 1 == order_.size();
                bench.enqueue(tableWrite(bench, index, tableC_.entry[size_t(index)], "table C",
                    [this, &bench, position, last](const BusResult& result) {
                        if (position == 0)
                            firstWrite_ = result;
                        if (last)
                            planSecond(bench);
                    }));
            }
        }
        if (secondEvent_ >= 0 && !secondSent_ &&
            now >= bench.eventStartBit(secondEvent_) + kSwapBits - kSubmitLead) {
            secondSent_ = true;
            requestSwap(bench, int(secondEvent_), secondSwap_);
        }
    }

    void expectations(Bench& bench) override
    {
        bench.plan.swaps.emplace_back(kSwapEvent, tableB_);
        if (secondEvent_ >= 0)
            bench.plan.swaps.emplace_back(int(secondEvent_), tableC_);
        else if (bench.finishedRun())
            bench.fail("weight_swap_race: the second swap was never sent");
    }

    void judge(Bench& bench) override
    {
        if (racing_ == 0 || secondEvent_ < 0)
            return;
        const Grade& grade = bench.grade();
        auto regionStart = [&](int64_t event, int start) {
            return bench.eventStartBit(event) + 20 + int64_t(start) * grade.algoCycleFifths / 5;
        };

        // the request falls between region 0 of the event before and its own
        for (const auto& [event, swap] : {std::pair<int64_t, const BusResult*>(kSwapEvent, &firstSwap_),
                                          std::pair<int64_t, const BusResult*>(secondEvent_, &secondSwap_)}) {
            if (swap->answerBit <= regionStart(event - 1, grade.region0Start) + kGuard ||
                swap->answerBit >= regionStart(event, grade.region0Start) - kGuard)
                bench.fail("weight_swap_race: the swap for event " + std::to_string(event) +
                           " was answered " + std::to_string(swap->answerBit -
                           bench.eventStartBit(event)) + " bits into the event, not between " +
                           "the two region 0 starts");
        }

        // the first write must have been asked for before region 3 of the
        // event before started, and answered after it
        int64_t region3 = regionStart(kSwapEvent - 1, grade.region3Start);
        bench.note("weight_swap_race: first table C write asked " +
                   std::to_string(firstWrite_.requestBit - region3) + " bits from region 3 of " +
                   "event " + std::to_string(kSwapEvent - 1) + " and answered " +
                   std::to_string(firstWrite_.answerBit - firstWrite_.requestBit) +
                   " bits later, second swap for event " + std::to_string(secondEvent_));
        if (firstWrite_.requestBit >= region3)
            bench.fail("weight_swap_race: the table writes did not start before region 3 of " +
                       std::string("the event before the swap, no race"));
        if (firstWrite_.answerBit <= region3)
            bench.fail("weight_swap_race: the first table write was answered before region 3 " +
                       std::string("of the event before the swap started, it was not held"));

        // The race and the swaps change frames of the events that matter,
        // and those events were compared.
        ModelPlan early = bench.plan;
        early.swaps.clear();
        early.swaps.emplace_back(kSwapEvent - 1, tableC_);
        std::vector<pf::EventResult> corrupted = bench.runModel(early, true, nullptr);
        ModelPlan none = bench.plan;
        none.swaps.clear();
        std::vector<pf::EventResult> plain = bench.runModel(none, true, nullptr);
        auto differs = [&](const std::vector<pf::EventResult>& other, int64_t event) {
            return other[size_t(event)].outputs != bench.expectedFrames[size_t(event)];
        };
        auto anyDiffers = [&](int64_t first, int64_t last) {
            bool found = false;
            for (int64_t event = first; event < last && event < bench.events(); event++)
                found = found || differs(plain, event);
            return found;
        };
        if (!differs(corrupted, kSwapEvent - 1))
            bench.fail("weight_swap_race: table C changes no frame of event " +
                       std::to_string(kSwapEvent - 1) + ", the race cannot show");
        if (!differs(plain, kSwapEvent) || !anyDiffers(secondEvent_, bench.events()))
            bench.fail("weight_swap_race: a swapped table changes no frame, the swaps cannot show");
        for (int64_t event : {int64_t(kSwapEvent - 1), int64_t(kSwapEvent), secondEvent_})
            if (!eventMatches(bench, event))
                bench.fail("weight_swap_race: event " + std::to_string(event) + " does not match " +
                           "the model with its table");
    }

private:
    static BusOp tableWrite(Bench& bench, int index, int value, const char* label,
                            std::function<void(const BusResult&)> then)
    {
        BusOp op;
        op.write = true;
        op.address = reg::kTable + uint32_t(index);
        op.data = uint32_t(value);
        op.label = label;
        op.done = [&bench, index, label, then](const BusResult& result) {
            if (result.error)
                bench.fail(std::string("weight_swap_race: ") + label + " write of entry " +
                           std::to_string(index) + " answered code " +
                           std::to_string(result.value));
            then(result);
        };
        return op;
    }

    void requestSwap(Bench& bench, int event, BusResult& record)
    {
        BusOp swap;
        swap.write = true;
        swap.address = reg::kWeightSwap;
        swap.data = 1;
        swap.accessAtBit = bench.eventStartBit(event) + kSwapBits;
        swap.label = "weight swap";
        swap.done = [&bench, &record, event](const BusResult& result) {
            record = result;
            if (result.error)
                bench.fail("weight_swap_race: swap for event " + std::to_string(event) +
                           " answered code " + std::to_string(result.value));
        };
        bench.enqueue(std::move(swap));
    }

    static void readStatus(Bench& bench, const std::string& what, uint32_t mask, uint32_t value)
    {
        BusOp op;
        op.address = reg::kAlgoStatus;
        op.label = "algorithm status";
        op.done = [&bench, what, mask, value](const BusResult& result) {
            if (result.error || (result.value & mask) != value)
                bench.fail(what + " reads " + pf::hexWord(result.value, 8) + ", expected bits " +
                           pf::hexWord(value, 1) + " under mask " + pf::hexWord(mask, 1));
        };
        bench.enqueue(std::move(op));
    }

    // once table C is in, the next event that can still be swapped takes it
    void planSecond(Bench& bench)
    {
        readStatus(bench, "weight_swap_race: ALGO_STATUS after the table C writes", 6, 4);
        int64_t event = 0;
        while (bench.eventStartBit(event) + kSwapBits <= bench.bitNow() + kSubmitLead)
            event++;
        if (event + 4 >= bench.events()) {
            bench.fail("weight_swap_race: table C was written too late for a second swap");
            return;
        }
        secondEvent_ = event;
    }

    pf::WeightTable tableB_;
    pf::WeightTable tableC_;
    std::vector<int> order_;
    int racing_ = 0;
    bool firstSent_ = false;
    bool secondSent_ = false;
    int64_t secondEvent_ = -1;
    BusResult firstSwap_;
    BusResult secondSwap_;
    BusResult firstWrite_;
};

// ============================================================================
// Registry
// ============================================================================

static const ClockStop kClockLoss      = {"clock_loss", kResetEvent, 18, 4000, false, false};
static const ClockStop kClockLossLock  = {"clock_loss_lock_held", 24, 9, 1500, true, false};
// The domains are held about 560 ns after the stop, when event 25's output
// frame is in slot 0 on grade 8 and in its sync word on grade 7. The
// transmitters then hold ones, and a transmitter that sends its held state
// on its first edges back shows it on the line.
static const ClockStop kClockLossLines = {"clock_loss_lines", kResetEvent, 14, 25000, false,
                                          true};

// The marker is held through the gaps that follow its own cycle. The gap
// with the marker low starts 3 cycles after the marker and lasts 2 cycles on
// grade 8 and 4 on grade 7.
static const Gap kGaps[] = {
    {"marker_gap_2", 0, 2, 2, true},
    {"marker_gap_3", 0, 3, 3, true},
    {"marker_gap_5", 0, 5, 5, true},
    {"marker_gap_10", 0, 10, 10, true},
    {"machine_gap", 3, 2, 4, false},
};

std::vector<std::string> scenarioNames()
{
    std::vector<std::string> names = {
        "control_reset", "event_reset", "algorithm_reset", "algorithm_reset_midframe",
        "word_reset",    "lane_reset",  "clock_loss",      "clock_loss_lock_held",
        "weight_swap_race"};
    for (const std::string& name : ethernetScenarioNames())
        names.push_back(name);
    for (const char* name : {"clock_loss_lines", "marker_gap_2", "marker_gap_3", "marker_gap_5",
                             "marker_gap_10", "machine_gap"})
        names.push_back(name);
    return names;
}

std::unique_ptr<Scenario> makeScenario(const std::string& name)
{
    if (name == "event_reset")
        return std::make_unique<ResetScenario>("event_reset", Domain::Event, 0);
    if (name == "algorithm_reset")
        return std::make_unique<ResetScenario>("algorithm_reset", Domain::Algorithm, 0);
    if (name == "algorithm_reset_midframe")
        return std::make_unique<MidFrameResetScenario>();
    if (name == "word_reset")
        return std::make_unique<ResetScenario>("word_reset", Domain::Word, 1);
    if (name == "lane_reset")
        return std::make_unique<ResetScenario>("lane_reset", Domain::Lane, 5);
    if (name == "clock_loss")
        return std::make_unique<ClockLossScenario>(kClockLoss);
    if (name == "clock_loss_lock_held")
        return std::make_unique<ClockLossScenario>(kClockLossLock);
    if (name == "clock_loss_lines")
        return std::make_unique<ClockLossScenario>(kClockLossLines);
    if (name == "weight_swap_race")
        return std::make_unique<WeightSwapRaceScenario>();
    for (const Gap& gap : kGaps)
        if (name == gap.name)
            return std::make_unique<MachineGapScenario>(gap);
    return makeEthernetScenario(name);
}

} // namespace tb
