// ============================================================================
// bench.h : top-level testbench, pins, register bus, frame checks
// ============================================================================

#ifndef TB_BENCH_H
#define TB_BENCH_H

#include <algorithm>
#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "host.h"
#include "pfmodel.h"

class VerilatedContext;
class Vpfcorr_top;

namespace tb {

// ============================================================================
// Time base
// ============================================================================

// One tick is 1/960 ns. Every clock period, every lane bit and every PLL VCO
// half period of both grades is a whole number of ticks. Verilator is told
// the unit is 1 ps, so the PLL model's VCO range check reads figures 4 %
// below the true ones and still passes on both grades. Tick is declared in
// ethernet.h.

constexpr Tick kTicksPerNs     = 960;
constexpr Tick kMachinePeriod  = 24000;
constexpr Tick kControlPeriod  = 7680;
constexpr int  kBitsPerCycle   = 12;
constexpr int  kCyclesPerEvent = 36;
constexpr int  kEventBits      = pf::kFrameBits;

// Bit index b counts edge clock edges: b = 12 k + j is edge j of machine
// cycle k. An input bit is driven half a bit ahead of the edge that samples
// it, an output bit leaves on its edge.

// Like a real upstream system, the bench puts stream position 0 at a fixed
// distance from machine edge M, the edge that samples the marker, and keeps
// it there through every restart. The design's own nominal frame start lies
// 4 bits ahead of its word phase 0 and depends on its start-up. The toggle
// flips at M + 24, and phase 0 starts on the third word edge that takes it,
// which is M + 34 with the word clock rising 2 bits after machine edges, and
// M + 32 or M + 36 with the word clock on machine edges, depending on whether
// the edge that meets the toggle takes it. The design's start is therefore
// M + 30, M + 28 or M + 32. With the frames at M + 28 a skew s lands at
// offset s - 2, s or s - 4, inside the window of -8 to 11 for every skew
// from 0 to 11. Anything from 24 to 28 would do. 28 keeps the offsets equal
// to the skews when the word clock takes the toggle on the edge it meets.
constexpr int kFrameOffsetBits = 28;
constexpr int kFrameToPhaseZeroBits = 4;
constexpr int kDesignStartBits[] = {28, 30, 32};
constexpr int kWordBanks = 4;

// word domain of an input lane, from rtl/common/lane_map.vh
int bankOfLane(int lane);

struct Grade {
    int number          = 8;
    int outFrameStart   = 196;  // word cycles after word phase 0
    int region0Start    = 119;  // algorithm cycles
    int region3Start    = 200;
    int algoCycleFifths = 20;   // algorithm cycle in fifths of a bit
};

Grade gradeOf(int number);

// ============================================================================
// Expected output and resets
// ============================================================================

enum class Domain { Control, Event, Algorithm, Word, Lane, ClockLoss };

const char* domainName(Domain domain);

struct ResetRecord {
    Domain  domain   = Domain::Control;
    int     index    = 0;        // word bank or lane
    int64_t assertBit  = 0;      // bit index at the asserting write's answer
    int64_t releaseBit = 0;      // bit index at the releasing write's answer
};

// What an output frame of one event on one lane may be.
enum Allowed : unsigned {
    kAllowModel   = 1,  // the model's frame, word for word
    kAllowIdle    = 2,  // an idle frame with a correct CRC
    kAllowAbsent  = 4,  // no frame at all
    kAllowDamaged = 8,  // the model's header, slots as the model's or null,
                        // CRC inverted, as for a missing candidate
    kAllowOther   = 16  // the model's frame of a second reading of the rules
};

struct Expectation {
    unsigned allowed = kAllowModel;
    bool     boundary = false;
};

// ============================================================================
// Register bus
// ============================================================================

// Every access goes to the board in a request of the register protocol. The
// bus master port is watched without being driven, so the times below are
// those of the access on the bus.
struct BusResult {
    bool     error = false;
    uint32_t value = 0;       // read data, or the answer code
    int64_t  requestBit = 0;  // cb_req of the access
    int64_t  answerBit  = 0;  // cb_ack of the access
    uint32_t identifier = 0;  // of the request that carried it
};

struct BusOp {
    bool     write = false;
    uint32_t address = 0;
    uint32_t data = 0;
    int64_t  notBeforeBit = 0;
    int64_t  accessAtBit = -1;     // the request is timed to reach the bus here
    int      swapEvent = -1;       // reaches the bus half an event into this event
    bool     endsBatch = false;    // no operation follows it in its request
    std::string label;
    std::function<void(const BusResult&)> done;
};

// register map
namespace reg {
constexpr uint32_t kId          = 0x0000;
constexpr uint32_t kGrade       = 0x0002;
constexpr uint32_t kControl     = 0x0004;
constexpr uint32_t kLaneReset   = 0x0005;
constexpr uint32_t kStatus      = 0x0006;
constexpr uint32_t kScratch     = 0x0007;
constexpr uint32_t kMacHigh     = 0x0080;
constexpr uint32_t kMacLow      = 0x0081;
constexpr uint32_t kIpAddress   = 0x0082;
constexpr uint32_t kUdpPort     = 0x0083;
constexpr uint32_t kEthStatus   = 0x0084;
constexpr uint32_t kMdio        = 0x0085;
constexpr uint32_t kEventTag    = 0x0041;
constexpr uint32_t kAlgoStatus  = 0x1000;
constexpr uint32_t kWeightSwap  = 0x1001;
constexpr uint32_t kAlgoCounter = 0x1010;   // plus counter index
constexpr uint32_t kDrops       = 0x1010;   // plus 4 region + type
constexpr uint32_t kInvalidated = 0x1020;   // plus 4 region + type
constexpr uint32_t kCandidateOverflows = 0x1030;  // plus region
constexpr uint32_t kTable       = 0x1200;   // plus table index
constexpr uint32_t kWordDomain  = 0x3000;   // plus 0x100 per bank
constexpr uint32_t kRxLane      = 0x100000; // plus 0x1000 per lane
constexpr uint32_t kTxLane      = 0x200000; // plus 0x1000 per lane
constexpr uint32_t kPlayback    = 0x008;    // lane offsets
constexpr uint32_t kSpy         = 0x009;
constexpr uint32_t kPlaybackMemory = 0x400;
constexpr uint32_t kSpyMemory   = 0x800;

bool domainsUp(uint32_t status);

constexpr int kScheduleCounter   = 36;
constexpr int kPhaseCounter      = 37;
constexpr uint32_t kCodeReset    = 1;
}

// ============================================================================
// Bench
// ============================================================================

// totals of the model's counter file: drops and invalidations by region and
// type, then candidate overflows by region
struct CounterTotals {
    std::array<uint64_t, 16> dropped{};
    std::array<uint64_t, 16> invalidated{};
    std::array<uint64_t, 4> overflows{};
};

struct Config {
    std::string name;
    std::string eventPath;
    std::string expectedPath;
    std::string countersPath;
    std::string tablePath;          // initial weight table
    int  grade = 8;
    bool standin = false;
    double driftPpm = 0;            // machine clock wander amplitude
    int64_t driftCycles = 2000;     // machine cycles per wander period
    double controlPpm = 37;         // control clock offset from nominal
    double rgmiiPpm = 100;          // host clock offset from the control clock
    double rgmiiWanderPs = 300;     // host clock phase wander amplitude
    bool rgmiiRandomWalk = false;   // random walk instead of a sine
    int64_t phyResetCycles = 0;     // PHY_RESET_CYCLES of the build
    uint64_t seed = 1;
    int frameOffsetBits = kFrameOffsetBits;  // marker edge to stream position 0
    std::string trace;
    bool verbose = false;
    double maxLatencyNs = 2800;
};

struct OutputFrame {
    int64_t startBit = 0;
    pf::FrameBits bits{};
};

struct RunSummary {
    int compared = 0;
    int passed = 0;
    int failed = 0;
    int otherFailures = 0;
    int boundaryIdle = 0;
    int boundaryModel = 0;
    int boundaryOther = 0;
    double worstNs = 0;
    double meanNs = 0;
    int latencyEvents = 0;
    double periodNs = 0;
    double minPeriodNs = 0;
    double maxPeriodNs = 0;
    double wallSeconds = 0;
    double simulatedUs = 0;
    int64_t outputOffsetBits = 0;
};

class Scenario;

// Receivers that a reset restarts: the lane is unused from maskFrom and runs
// from SCAN(0) again from restartAt.
struct LaneRestart {
    int lane;
    int64_t maskFrom;
    int64_t restartAt;
    bool keepFirst;      // the frame at maskFrom may also pass as received
};

// From event `from` on, the lane plays `loop` from its playback memory
// instead of its pins, from the design's nominal frame start.
struct LaneSplice {
    int lane;
    int64_t from;
    std::vector<uint8_t> loop;
};

// What the model is run with for the expected frames
struct ModelPlan {
    std::vector<LaneRestart> restarts;
    std::vector<LaneSplice> splices;
    int64_t tagRestart = -1;                          // event with tag 00
    std::vector<std::pair<int, pf::WeightTable>> swaps;  // extra swaps, by event
    // events whose frames every lane receives bad, for the other frames only
    std::vector<int64_t> badEvents;
};

// A lane read-back of LANE_STATE or LANE_OFFSET, judged at the end of the run
struct LaneRead {
    int lane;
    int field;
    int64_t event;       // last frame judged before the read
    uint32_t value;
};

class Bench {
public:
    explicit Bench(const Config& config);
    ~Bench();

    bool load(std::string& error);
    void attach(Scenario* scenario) { scenario_ = scenario; }
    RunSummary run();

    // used by scenarios
    void enqueue(BusOp op);
    int64_t bitNow() const { return bitNow_; }
    // the design's nominal frame start of an event, as its word phase shows
    int64_t eventStartBit(int64_t event, int bank = 0) const;
    // where the bench puts stream position 432 n, fixed for the whole run
    int64_t inputStartBit(int64_t event) const { return streamBase_ + kEventBits * event; }
    int shiftOf(int bank, int64_t event) const;
    int64_t markerCycle(int64_t event) const { return markerBase_ + kCyclesPerEvent * event; }
    bool started() const { return markerBase_ >= 0; }
    bool finishedRun() const { return runDone_; }
    int events() const { return int(input_.events.size()); }
    void stopMachineClock(int64_t ticks) { stopRequest_ = ticks; }
    // After the next falling edge the machine clock stays low for whole
    // cycles and then resumes on its grid. A held marker keeps its level
    // through the gap and falls half a cycle before the clock resumes.
    void gapMachineClock(int cycles, bool holdMarker)
    {
        gapRequest_ = cycles;
        gapHoldsMarker_ = holdMarker;
    }
    // a word phase 0 that moves up to this bit is taken as a reload
    void allowPhaseMoves(int64_t untilBit) { phaseMovesUntil_ = untilBit; }
    uint32_t outputLines() const;
    bool clockStopped() const { return stopBit_ >= 0 && cycle_ * kBitsPerCycle < stopBit_; }
    int64_t machineCycle() const { return cycle_; }
    void fail(const std::string& message);
    void note(const std::string& message);
    const Grade& grade() const { return grade_; }
    const Config& config() const { return config_; }
    const pf::EventFile& input() const { return input_; }
    const pf::WeightTable& initialTable() const { return initialTable_; }
    const pf::FrameBits& fileFrame(int event, int lane) const
    {
        return fileExpected_[size_t(event)][size_t(lane)];
    }
    // markers wait while a scenario loads a table before the run
    void holdStart(int delta) { tableWrites_ += delta; }
    // the harness's own requests wait while a scenario step runs
    void holdBatches(bool hold) { batchesHeld_ = hold; }
    // an internal signal, read through VPI; false when it is not visible
    bool probe(const char* module, const char* name, uint32_t& value);
    const std::vector<pf::EventLanes>& views() const { return views_; }
    const std::vector<OutputFrame>& framesOf(int lane) const { return frames_[size_t(lane)]; }
    void readLanes(int64_t fromEvent);

    // Ethernet host, management PHY and the watched bus
    eth::Host& host() { return *host_; }
    eth::MdioPhy& phy() { return phy_; }
    eth::RgmiiPort& rgmii() { return port_; }
    Tick now() const { return now_; }
    Tick controlPeriod() const { return Tick(2 * controlHalf_); }
    // time of a bench bit, estimated ahead from the current machine period
    Tick timeOfBit(int64_t bit) const;
    int64_t bitAt(Tick time) const;
    // falling edge of the control domain reset, -1 while none was seen
    Tick controlResetEnd() const { return controlResetEnd_; }
    Tick controlResetStart() const { return controlResetStart_; }
    std::vector<eth::Access> accesses;     // every access seen on the bus
    int64_t phyResetCycles = -1;           // control cycles to phy_reset_n high

    // stand-in builds only: expected frame of the output frame now starting
    static Bench* active() { return active_; }
    const pf::FrameBits* standinFrame(int lane) const;

    // model runs on the lanes as the receivers see them
    std::vector<pf::EventResult> runModel(const ModelPlan& plan, bool shifted,
                                          std::vector<pf::EventLanes>* views) const;

    // expectations, filled by the scenario before checking
    int64_t tagRestartEvent = -1;     // event that carries tag 0 after a restart
    ModelPlan plan;
    std::vector<std::array<Expectation, pf::kOutputLanes>> expect;
    std::vector<std::array<pf::FrameBits, pf::kOutputLanes>> expectedFrames;
    std::vector<std::array<pf::FrameBits, pf::kOutputLanes>> otherFrames;
    std::vector<std::array<const OutputFrame*, pf::kOutputLanes>> received;

private:
#if VM_COVERAGE
    void writeCoverage();
#endif
    void machineRise();
    void machineFall();
    void bitInstant(int slot);
    void captureBit(int64_t bit);
    void checkPhase(int64_t bit);
    void judgeLaneReads();
    void busStep();
    void watchBus();
    void submitBatch();
    void scheduleSwap(int from);
    void finishChecks();
    void compare(RunSummary& summary);
    void measure(RunSummary& summary);
    Tick edgeTime(int64_t bit) const;
    bool findSignals(std::string& error);
    bool checkLibrary(std::string& error);

    Config config_;
    Grade grade_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vpfcorr_top> top_;
    Scenario* scenario_ = nullptr;

    // input
    pf::EventFile input_;
    std::vector<uint32_t> stream_;
    pf::WeightTable initialTable_;
    std::vector<std::pair<int, pf::WeightTable>> fileSwaps_;
    std::vector<std::array<pf::FrameBits, pf::kOutputLanes>> fileExpected_;
    CounterTotals counterTotals_;
    std::vector<pf::EventLanes> views_;

    // machine clock
    Tick now_ = 0;
    int64_t cycle_ = -1;
    std::vector<Tick> cycleStart_;
    std::vector<Tick> cyclePeriod_;
    Tick nextRise_ = 0;
    Tick nextFall_ = 0;
    Tick nextSlot_ = 0;
    int slot_ = 0;
    int64_t stopRequest_ = 0;
    int gapRequest_ = 0;
    bool gapHoldsMarker_ = false;
    Tick markerFall_ = INT64_MAX;
    int64_t phaseMovesUntil_ = -1;
    int64_t markerBase_ = -1;
    int64_t streamBase_ = 0;
    bool startPending_ = false;

    // The design's nominal frame start of each word domain, as a shift from
    // the stream's, by event. A bank whose shift is unknown takes the shift
    // of its next phase 0 and must land on one of kDesignStartBits.
    struct Shift {
        int64_t event;
        int bits;
    };
    std::array<std::vector<Shift>, kWordBanks> shifts_;
    std::array<bool, kWordBanks> shiftKnown_{};
    std::array<void*, kWordBanks> bankPhase_{};
    std::array<void*, kWordBanks> bankPhaseValid_{};
    std::array<uint32_t, kWordBanks> lastPhase_{};
    int shiftRevision_ = 0;
    int64_t bitNow_ = 0;

    // independent clocks
    Tick controlNext_ = 0;
    int64_t controlEdges_ = 0;
    Tick controlOrigin_ = 0;
    double controlHalf_ = 0;

    // output capture
    std::array<std::vector<uint8_t>, pf::kOutputLanes> window_;
    std::array<bool, pf::kOutputLanes> locked_{};
    std::array<int64_t, pf::kOutputLanes> nextFrameBit_{};
    std::array<std::vector<OutputFrame>, pf::kOutputLanes> frames_;
    std::array<std::vector<int64_t>, pf::kOutputLanes> framingLost_;

    // Ethernet and the register bus
    eth::RgmiiPort port_;
    eth::MdioPhy phy_{1};
    std::unique_ptr<eth::Host> host_;
    std::deque<BusOp> busQueue_;
    bool batchPending_ = false;
    bool batchesHeld_ = false;
    std::vector<void*> busHandles_;
    bool busPending_ = false;
    eth::Access busAccess_;
    void* controlReset_ = nullptr;
    uint32_t lastControlReset_ = 1;
    Tick controlResetStart_ = -1;
    Tick controlResetEnd_ = -1;
    bool linkUp_ = false;
    void* wordClock_ = nullptr;
    std::vector<std::pair<std::string, void*>> probes_;
    int64_t stopBit_ = -1;

    // weight banks as written
    std::array<pf::WeightTable, 2> banks_;
    int activeBank_ = 0;
    int tableWrites_ = 0;

    // lane read-back
    int64_t laneReadEvent_ = -1;
    std::vector<LaneRead> laneReads_;

    // run state
    int failureCount_ = 0;
    bool finishing_ = false;
    bool finished_ = false;
    bool runDone_ = false;
    int revision_ = -1;
    void rebuildExpectations();

    static Bench* active_;
};

// ============================================================================
// Scenarios
// ============================================================================

class Scenario {
public:
    virtual ~Scenario() = default;
    virtual const char* name() const = 0;
    // called once when every domain is up, before the markers start
    virtual void start(Bench& bench) { (void)bench; }
    // called once per machine cycle after the markers have started
    virtual void cycle(Bench& bench) { (void)bench; }
    // called on every falling edge of the control clock
    virtual void control(Bench& bench) { (void)bench; }
    // called with the eight output lines at every output bit
    virtual void outputBit(Bench& bench, int64_t bit, uint32_t lines)
    {
        (void)bench;
        (void)bit;
        (void)lines;
    }
    // fills bench.plan and bench.expect from the records taken during the run
    virtual void expectations(Bench& bench);
    // checks on the compared frames, after the comparison
    virtual void judge(Bench& bench) { (void)bench; }
    // changes whenever the records change, so expectations are rebuilt
    virtual int revision() const { return 0; }
    virtual bool checksCounters() const { return true; }
    virtual bool allowsFramingLoss() const { return false; }
    // LANE_STATE and LANE_OFFSET are read late in the run and judged
    virtual bool readsLanes() const { return true; }
    // the end-of-run reads wait until the scenario's own exchanges are done
    virtual bool done(Bench& bench) const { (void)bench; return true; }
    // runs on the long scenario file, for steps that take many events
    virtual bool longInput() const { return false; }
    // the event from which LANE_STATE and LANE_OFFSET are read
    virtual int64_t laneReadEvent(int events) const { return std::max(events - 24, 10); }
};

std::unique_ptr<Scenario> makeScenario(const std::string& name);
std::vector<std::string> scenarioNames();
std::unique_ptr<Scenario> makeEthernetScenario(const std::string& name);
std::vector<std::string> ethernetScenarioNames();

// design view of a lane's stream, `shift` bits after the stream's own start
std::vector<uint8_t> shiftedStream(const std::vector<uint8_t>& stream, int shift);

bool readExpected(const std::string& path,
                  std::vector<std::array<pf::FrameBits, pf::kOutputLanes>>& frames,
                  std::string& error);
pf::FrameBits retag(const pf::FrameBits& frame, int tag);
bool isIdleFrame(const pf::FrameBits& frame);
bool isDamagedFrame(const pf::FrameBits& frame, const pf::FrameBits& model);

bool readCounters(const std::string& path, int events, CounterTotals& totals,
                  std::string& error);

} // namespace tb

#endif
