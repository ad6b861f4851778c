// ============================================================================
// bench.cpp : clocks, lane pins, register bus and output capture
// ============================================================================

#include "bench.h"

#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <sstream>
#include <string>

#include "Vpfcorr_top.h"
#include "verilated.h"
#include "verilated_vpi.h"

#if VM_COVERAGE
#include <unistd.h>

#include "verilated_cov.h"
#endif
#if VM_TRACE_FST
#include "verilated_fst_c.h"
using TraceFile = VerilatedFstC;
#elif VM_TRACE
#include "verilated_vcd_c.h"
using TraceFile = VerilatedVcdC;
#endif

#ifndef TB_ROOT
#define TB_ROOT "."
#endif

namespace tb {

// ============================================================================
// Grades and helpers
// ============================================================================

// The word domains of the input lanes are read once from the RTL's own table,
// so the bench cannot disagree with the image about them.
int bankOfLane(int lane)
{
    static int domains[24];
    static bool loaded = false;
    if (!loaded) {
        std::string path = std::string(TB_ROOT) + "/rtl/common/lane_map.vh";
        std::ifstream file(path);
        std::string line;
        bool found = false;
        while (std::getline(file, line)) {
            std::istringstream words(line);
            std::string define, name, value;
            words >> define >> name >> value;
            if (define != "`define" || name != "PF_RX_DOMAINS")
                continue;
            size_t quote = value.find("'h");
            if (quote == std::string::npos)
                break;
            std::string digits;
            for (char c : value.substr(quote + 2))
                if (c != '_')
                    digits += c;
            unsigned long long table = std::stoull(digits, nullptr, 16);
            for (int index = 0; index < 24; index++)
                domains[index] = int((table >> (2 * index)) & 3);
            found = true;
            break;
        }
        if (!found) {
            std::fprintf(stderr, "bench: no PF_RX_DOMAINS in %s\n", path.c_str());
            std::exit(1);
        }
        loaded = true;
    }
    return domains[lane];
}

Grade gradeOf(int number)
{
    Grade grade;
    grade.number = number;
    if (number == 7) {
        grade.outFrameStart   = 210;
        grade.region0Start    = 101;
        grade.region3Start    = 168;
        grade.algoCycleFifths = 24;
    }
    return grade;
}

const char* domainName(Domain domain)
{
    switch (domain) {
    case Domain::Control:   return "control";
    case Domain::Event:     return "event";
    case Domain::Algorithm: return "algorithm";
    case Domain::Word:      return "word";
    case Domain::Lane:      return "lane";
    case Domain::ClockLoss: return "clock loss";
    }
    return "?";
}

static std::string hex(uint64_t value, int digits)
{
    return pf::hexWord(value, digits);
}

// PLLs locked, machine clock present and no hold, every bridge ready and no
// domain in reset
bool reg::domainsUp(uint32_t status)
{
    return (status & 7) == 7 && (status >> 3 & 1) && !(status >> 4 & 1) &&
           ((status >> 5) & 0x3F) == 0x3F && ((status >> 11) & 0x3F) == 0;
}

static double nanoseconds(Tick ticks)
{
    return double(ticks) / double(kTicksPerNs);
}

// ============================================================================
// Construction and input files
// ============================================================================

Bench* Bench::active_ = nullptr;

// The stand-in asks at the start of each output frame, 87 or 101 word
// cycles into the period after its event.
const pf::FrameBits* Bench::standinFrame(int lane) const
{
    if (!started())
        return nullptr;
    int64_t event = (bitNow_ - eventStartBit(0) - 8) / kEventBits - 1;
    if (event < 0 || event >= events())
        return nullptr;
    return &expectedFrames[size_t(event)][size_t(lane)];
}

Bench::Bench(const Config& config) : config_(config), grade_(gradeOf(config.grade))
{
    active_ = this;
    context_ = std::make_unique<VerilatedContext>();
    // Design assertions are counted as failures and the run goes on.
    context_->fatalOnError(false);
    context_->errorLimit(1000000);
    context_->randReset(2);
    context_->randSeed(int(config.seed & 0x7FFFFFFF));
    const char* arguments[] = {"tb_top"};
    context_->commandArgs(1, arguments);
    top_ = std::make_unique<Vpfcorr_top>(context_.get(), "TOP");
}

Bench::~Bench()
{
    active_ = nullptr;
    if (top_) {
        top_->final();
#if VM_COVERAGE
        writeCoverage();
#endif
    }
}

#if VM_COVERAGE
// A coverage build writes one file per run into TB_COVERAGE_DATA, and a run
// without the folder fails, so that no run goes uncounted.
void Bench::writeCoverage()
{
    const char* folder = std::getenv("TB_COVERAGE_DATA");
    if (!folder || !*folder) {
        std::printf("FAIL coverage build run without TB_COVERAGE_DATA\n");
        std::fflush(stdout);
        std::exit(1);
    }
    std::string path = std::string(folder) + "/run_XXXXXX.dat";
    int handle = mkstemps(&path[0], 4);
    if (handle < 0) {
        std::printf("FAIL cannot create a coverage file in %s\n", folder);
        std::fflush(stdout);
        std::exit(1);
    }
    close(handle);
    context_->coveragep()->write(path);
}
#endif

bool readExpected(const std::string& path,
                  std::vector<std::array<pf::FrameBits, pf::kOutputLanes>>& frames,
                  std::string& error)
{
    std::ifstream file(path);
    if (!file) {
        error = "cannot open expected output " + path;
        return false;
    }

    std::string line;
    bool header = false;
    int event = -1;
    int lines = 0;
    unsigned seen = 0;
    while (std::getline(file, line)) {
        lines++;
        if (line.empty() || line[0] == '#')
            continue;
        std::istringstream words(line);
        std::string keyword;
        words >> keyword;
        if (!header) {
            int version = 0;
            if (keyword != "pfexpected" || !(words >> version) || version != 1) {
                error = path + ": missing pfexpected 1 line";
                return false;
            }
            header = true;
        } else if (keyword == "event") {
            int number = -1;
            words >> number;
            if (number != int(frames.size())) {
                error = path + ":" + std::to_string(lines) + ": event out of order";
                return false;
            }
            frames.emplace_back();
            event = number;
            seen = 0;
        } else if (keyword == "out") {
            int lane = -1;
            std::string text;
            words >> lane >> text;
            if (event < 0 || lane < 0 || lane >= pf::kOutputLanes ||
                !pf::parseFrameHex(text, frames[size_t(event)][size_t(lane)])) {
                error = path + ":" + std::to_string(lines) + ": bad out line";
                return false;
            }
            seen |= 1u << lane;
        } else if (keyword == "end") {
            if (seen != 0xFF) {
                error = path + ":" + std::to_string(lines) + ": event without eight lanes";
                return false;
            }
            event = -1;
        } else {
            error = path + ":" + std::to_string(lines) + ": unknown line";
            return false;
        }
    }
    if (!header || frames.empty()) {
        error = path + ": no events";
        return false;
    }
    return true;
}

bool Bench::load(std::string& error)
{
    if (!pf::readEventFile(config_.eventPath, input_, error))
        return false;
    if (!readExpected(config_.expectedPath, fileExpected_, error))
        return false;
    if (fileExpected_.size() != input_.events.size()) {
        error = config_.expectedPath + " holds " + std::to_string(fileExpected_.size()) +
                " events, " + config_.eventPath + " " + std::to_string(input_.events.size());
        return false;
    }
    if (!config_.countersPath.empty() &&
        !readCounters(config_.countersPath, int(input_.events.size()), counterTotals_, error))
        return false;
    if (!pf::readWeightTable(config_.tablePath, initialTable_, error))
        return false;
    banks_[0] = initialTable_;
    banks_[1] = initialTable_;

    std::string directory = config_.eventPath.substr(0, config_.eventPath.find_last_of('/') + 1);
    for (int event = 0; event < events(); event++) {
        const std::string& file = input_.events[size_t(event)].swapFile;
        if (file.empty())
            continue;
        pf::WeightTable table;
        if (!pf::readWeightTable(file[0] == '/' ? file : directory + file, table, error))
            return false;
        fileSwaps_.emplace_back(event, table);
    }
    if (!checkLibrary(error))
        return false;

    // lane words by stream position, lane l in bit l
    size_t length = size_t(kEventBits) * (input_.events.size() + 1) + pf::kSkewWindow;
    stream_.assign(length, 0);
    for (int lane = 0; lane < pf::kInputLanes; lane++) {
        std::vector<uint8_t> bits = pf::laneStream(input_, lane);
        for (size_t position = 0; position < bits.size() && position < length; position++)
            if (bits[position])
                stream_[position] |= 1u << lane;
    }

    expectedFrames = fileExpected_;
    otherFrames = fileExpected_;
    expect.assign(input_.events.size(), {});
    return findSignals(error);
}

// ============================================================================
// Model runs
// ============================================================================

static CounterTotals totalsOf(const std::vector<pf::EventResult>& results)
{
    CounterTotals totals;
    for (const pf::EventResult& result : results)
        for (int region = 0; region < pf::kRegions; region++) {
            const pf::RegionCounters& counters = result.counters[size_t(region)];
            for (int type = 0; type < pf::kObjectTypes; type++) {
                totals.dropped[size_t(4 * region + type)] += uint64_t(counters.dropped[size_t(type)]);
                totals.invalidated[size_t(4 * region + type)] +=
                    uint64_t(counters.invalidated[size_t(type)]);
            }
            totals.overflows[size_t(region)] += uint64_t(counters.candidateOverflow);
        }
    return totals;
}

// The receivers read the stream from the design's nominal frame start, which
// lies `shift` bits after the stream's own.
std::vector<uint8_t> shiftedStream(const std::vector<uint8_t>& stream, int shift)
{
    std::vector<uint8_t> result(stream.size(), 0);
    for (size_t position = 0; position < stream.size(); position++) {
        int64_t source = int64_t(position) + shift;
        if (source >= 0 && source < int64_t(stream.size()))
            result[position] = stream[size_t(source)];
    }
    return result;
}

std::vector<pf::EventResult> Bench::runModel(const ModelPlan& modelPlan, bool shifted,
                                             std::vector<pf::EventLanes>* viewsOut) const
{
    int count = events();
    std::vector<pf::EventLanes> lanes(static_cast<size_t>(count));
    for (int lane = 0; lane < pf::kInputLanes; lane++) {
        std::vector<uint8_t> stream = pf::laneStream(input_, lane);
        std::map<int, std::vector<uint8_t>> streams;
        auto streamFor = [&](int bits) -> const std::vector<uint8_t>& {
            auto found = streams.find(bits);
            if (found == streams.end())
                found = streams.emplace(bits, shiftedStream(stream, bits)).first;
            return found->second;
        };
        const LaneRestart* restart = nullptr;
        for (const LaneRestart& entry : modelPlan.restarts)
            if (entry.lane == lane)
                restart = &entry;

        // A lane that plays its memory sees the loop from the design's frame
        // start of its first event, and the pins before it.
        const LaneSplice* splice = nullptr;
        for (const LaneSplice& entry : modelPlan.splices)
            if (entry.lane == lane)
                splice = &entry;
        std::vector<uint8_t> spliced;
        if (splice && !splice->loop.empty()) {
            int shift = shifted ? shiftOf(bankOfLane(lane), splice->from) : 0;
            spliced = shiftedStream(stream, shift);
            size_t begin = size_t(kEventBits * splice->from);
            for (size_t position = begin; position < spliced.size(); position++)
                spliced[position] = splice->loop[(position - begin) % splice->loop.size()];
        }

        pf::LaneReceiver receiver;
        for (int event = 0; event < count; event++) {
            pf::LaneView& view = lanes[size_t(event)][size_t(lane)];
            if (restart && event >= restart->maskFrom && event < restart->restartAt) {
                view = pf::LaneView();
                continue;
            }
            if (restart && event == restart->restartAt)
                receiver = pf::LaneReceiver();
            if (!spliced.empty() && event + 1 >= splice->from) {
                view = receiver.step(spliced, event);
                continue;
            }
            int bits = shifted ? shiftOf(bankOfLane(lane), event) : 0;
            view = receiver.step(streamFor(bits), event);
            if (std::find(modelPlan.badEvents.begin(), modelPlan.badEvents.end(), event) !=
                modelPlan.badEvents.end())
                view.good = false;
        }
    }

    std::vector<std::pair<int, pf::WeightTable>> swaps = fileSwaps_;
    swaps.insert(swaps.end(), modelPlan.swaps.begin(), modelPlan.swaps.end());
    std::stable_sort(swaps.begin(), swaps.end(),
                     [](const auto& a, const auto& b) { return a.first < b.first; });

    pf::Model model(initialTable_);
    std::vector<pf::EventResult> results;
    results.reserve(size_t(count));
    size_t next = 0;
    for (int event = 0; event < count; event++) {
        while (next < swaps.size() && swaps[next].first <= event)
            model.swapTable(swaps[next++].second);
        results.push_back(model.runEvent(event, lanes[size_t(event)]));
    }
    if (viewsOut)
        *viewsOut = std::move(lanes);
    return results;
}

// The model library must reproduce the committed frames and counters before
// the bench trusts it to recompute them.
bool Bench::checkLibrary(std::string& error)
{
    std::vector<pf::EventResult> results = runModel(ModelPlan(), false, &views_);
    for (int event = 0; event < events(); event++)
        for (int lane = 0; lane < pf::kOutputLanes; lane++)
            if (results[size_t(event)].outputs[size_t(lane)] !=
                fileExpected_[size_t(event)][size_t(lane)]) {
                error = "the model library does not reproduce " + config_.expectedPath +
                        " at event " + std::to_string(event) + " lane " + std::to_string(lane);
                return false;
            }
    if (!config_.countersPath.empty()) {
        CounterTotals totals = totalsOf(results);
        if (totals.dropped != counterTotals_.dropped ||
            totals.invalidated != counterTotals_.invalidated ||
            totals.overflows != counterTotals_.overflows) {
            error = "the model library does not reproduce " + config_.countersPath;
            return false;
        }
    }
    return true;
}

// ============================================================================
// Signals reached through VPI
// ============================================================================

static vpiHandle findDefinition(vpiHandle scope, const std::string& definition)
{
    // module instances inside generate blocks are reached through the blocks
    vpiHandle iterator = vpi_iterate(scope ? vpiInternalScope : vpiModule, scope);
    if (!iterator)
        return nullptr;
    while (vpiHandle module = vpi_scan(iterator)) {
        const char* name = vpi_get_str(vpiDefName, module);
        if (name && definition == name) {
            vpi_free_object(iterator);
            return module;
        }
        if (vpiHandle inner = findDefinition(module, definition)) {
            vpi_free_object(iterator);
            return inner;
        }
    }
    return nullptr;
}

static void findInstances(vpiHandle scope, const std::string& definition,
                          std::vector<vpiHandle>& found)
{
    vpiHandle iterator = vpi_iterate(scope ? vpiInternalScope : vpiModule, scope);
    if (!iterator)
        return;
    while (vpiHandle module = vpi_scan(iterator)) {
        const char* name = vpi_get_str(vpiDefName, module);
        if (name && definition == name)
            found.push_back(module);
        else
            findInstances(module, definition, found);
    }
}

static vpiHandle signalAt(const std::string& scope, const char* name)
{
    std::string path = scope + "." + name;
    vpiHandle handle = vpi_handle_by_name(const_cast<PLI_BYTE8*>(path.c_str()), nullptr);
    if (!handle) {
        path = "TOP." + path;
        handle = vpi_handle_by_name(const_cast<PLI_BYTE8*>(path.c_str()), nullptr);
    }
    return handle;
}

// a signal of the first instance of a module, wherever it sits
static vpiHandle signalOf(const char* definition, const char* name)
{
    vpiHandle module = findDefinition(nullptr, definition);
    if (!module)
        return nullptr;
    return signalAt(vpi_get_str(vpiFullName, module), name);
}

enum BusSignal { kReq, kWe, kAddr, kWdata, kAck, kErr, kRdata, kBusSignals };

static const char* const kBusNames[kBusSignals] = {
    "cb_req", "cb_we", "cb_addr", "cb_wdata", "cb_ack", "cb_err", "cb_rdata"};

bool Bench::findSignals(std::string& error)
{
    top_->eval();
    busHandles_.assign(kBusSignals, nullptr);
    for (int signal = 0; signal < kBusSignals; signal++) {
        busHandles_[size_t(signal)] = signalOf("ctrl_regs", kBusNames[signal]);
        if (!busHandles_[size_t(signal)]) {
            error = std::string("ctrl_regs.") + kBusNames[signal] +
                    " is not visible through VPI, see tb_top.vlt";
            return false;
        }
    }
    controlReset_ = signalOf("clock_reset", "control_rst");
    if (!controlReset_) {
        error = "clock_reset.control_rst is not visible through VPI, see tb_top.vlt";
        return false;
    }

    wordClock_ = signalOf("clock_reset", "word_clk");
    if (!wordClock_) {
        error = "clock_reset.word_clk is not visible through VPI";
        return false;
    }

    // The word phase of each bank is read at one of its receivers, found by
    // the lane index of its generate block.
    std::vector<vpiHandle> receivers;
    findInstances(nullptr, "lane_rx", receivers);
    for (vpiHandle receiver : receivers) {
        std::string path = vpi_get_str(vpiFullName, receiver);
        size_t close = path.rfind(']');
        size_t open = path.rfind('[', close);
        if (close == std::string::npos || open == std::string::npos)
            continue;
        int lane = std::atoi(path.substr(open + 1, close - open - 1).c_str());
        int bank = bankOfLane(lane);
        if (bankPhase_[size_t(bank)])
            continue;
        bankPhase_[size_t(bank)] = signalAt(path, "phase");
        bankPhaseValid_[size_t(bank)] = signalAt(path, "phase_valid");
    }
    for (int bank = 0; bank < kWordBanks; bank++)
        if (!bankPhase_[size_t(bank)] || !bankPhaseValid_[size_t(bank)]) {
            error = "no lane_rx phase visible through VPI for word domain " +
                    std::to_string(bank) + " (" + std::to_string(receivers.size()) +
                    " receivers found)";
            return false;
        }
    return true;
}

static uint32_t getInt(void* handle)
{
    s_vpi_value value;
    value.format = vpiIntVal;
    vpi_get_value(vpiHandle(handle), &value);
    return uint32_t(value.value.integer);
}

bool Bench::probe(const char* module, const char* name, uint32_t& value)
{
    std::string key = std::string(module) + "." + name;
    void* handle = nullptr;
    bool known = false;
    for (const auto& entry : probes_)
        if (entry.first == key) {
            handle = entry.second;
            known = true;
        }
    if (!known) {
        handle = signalOf(module, name);
        probes_.emplace_back(key, handle);
    }
    if (!handle)
        return false;
    value = getInt(handle);
    return true;
}

void Bench::enqueue(BusOp op)
{
    busQueue_.push_back(std::move(op));
}

// ============================================================================
// Register bus over Ethernet
// ============================================================================

Tick Bench::timeOfBit(int64_t bit) const
{
    if (cycleStart_.empty())
        return Tick(bit) * (kMachinePeriod / kBitsPerCycle);
    int64_t last = int64_t(cycleStart_.size()) - 1;
    if (bit / kBitsPerCycle <= last && bit >= 0)
        return edgeTime(bit);
    return cycleStart_.back() + (bit - last * kBitsPerCycle) * cyclePeriod_.back() / kBitsPerCycle;
}

int64_t Bench::bitAt(Tick time) const
{
    if (cycleStart_.empty() || time < cycleStart_.front())
        return 0;
    auto after = std::upper_bound(cycleStart_.begin(), cycleStart_.end(), time);
    int64_t cycle = int64_t(after - cycleStart_.begin()) - 1;
    Tick period = cyclePeriod_[size_t(cycle)];
    return cycle * kBitsPerCycle + (time - cycleStart_[size_t(cycle)]) * kBitsPerCycle / period;
}

// The master port is watched on the falling control edge, where its
// registered strobes are stable. Each access is handed to the host, which
// owns the request in flight.
void Bench::watchBus()
{
    uint32_t reset = getInt(controlReset_) & 1;
    if (reset != lastControlReset_) {
        Tick edge = now_ - Tick(controlHalf_);
        if (reset) {
            controlResetStart_ = edge;
            busPending_ = false;
        } else {
            controlResetEnd_ = edge;
        }
        if (config_.verbose)
            note(std::string("control reset ") + (reset ? "asserted" : "released") + " at bit " +
                 std::to_string(bitNow_));
    }
    lastControlReset_ = reset;
    if (reset)
        return;

    if (getInt(busHandles_[kAck]) & 1) {
        if (!busPending_) {
            fail("cb_ack at bit " + std::to_string(bitNow_) + " without an access");
        } else {
            busPending_ = false;
            busAccess_.error = (getInt(busHandles_[kErr]) & 1) != 0;
            busAccess_.answer = getInt(busHandles_[kRdata]);
            busAccess_.endBit = bitNow_;
            busAccess_.end = now_;
            accesses.push_back(busAccess_);
            if (config_.verbose)
                std::printf("bus %s %s %s %s (bits %lld to %lld)\n",
                            busAccess_.write ? "write" : "read", hex(busAccess_.address, 8).c_str(),
                            busAccess_.error ? "error" : "ok", hex(busAccess_.answer, 8).c_str(),
                            (long long)busAccess_.startBit, (long long)busAccess_.endBit);
            host_->access(busAccess_);
        }
    }
    if (getInt(busHandles_[kReq]) & 1) {
        if (busPending_)
            fail("cb_req at bit " + std::to_string(bitNow_) + " while an access is outstanding");
        busPending_ = true;
        busAccess_ = eth::Access();
        busAccess_.write = (getInt(busHandles_[kWe]) & 1) != 0;
        busAccess_.address = getInt(busHandles_[kAddr]);
        busAccess_.data = getInt(busHandles_[kWdata]);
        busAccess_.startBit = bitNow_;
        busAccess_.start = now_;
    }
}

// Runs on the falling edge of the control clock.
void Bench::busStep()
{
    watchBus();

    // The PHY passes nothing while it is held in reset.
    bool link = top_->phy_reset_n & 1;
    if (link && phyResetCycles < 0)
        phyResetCycles = controlEdges_ / 2;
    linkUp_ = link;
    if (!linkUp_)
        return;
    submitBatch();
    host_->service(now_);
}

// A timed request is handed to the host this far ahead of its access, and
// holds few words, so that its frame and the engine's reading of it fit in.
constexpr int64_t kTimedLead = 2500;
constexpr int kTimedWords = 24;

// Ready operations at the head of the queue go out in one request. An
// operation with a time of its own starts a request, and one that ends a
// batch closes it. Consecutive words in one direction become one operation.
// The request goes ahead of the scenario's own, which may keep the host busy
// for many events.
void Bench::submitBatch()
{
    if (busQueue_.empty() || !host_->exchangeIdle() || batchPending_ || batchesHeld_)
        return;
    BusOp& head = busQueue_.front();
    if (bitNow_ < head.notBeforeBit)
        return;
    int64_t accessAt = head.accessAtBit;
    if (head.swapEvent >= 0) {
        if (!started() || !shiftKnown_[0])
            return;
        accessAt = eventStartBit(head.swapEvent) + kEventBits / 2;
    }
    if (accessAt >= 0 && bitNow_ < accessAt - kTimedLead)
        return;

    struct Piece {
        size_t operation;
        int offset;
        int word;
    };
    auto batch = std::make_shared<std::vector<BusOp>>();
    std::vector<Piece> pieces;
    std::vector<eth::Operation> operations;
    int requestWords = 2;
    int replyWords = 2;
    int words = 0;
    while (!busQueue_.empty()) {
        BusOp& op = busQueue_.front();
        if (!batch->empty()) {
            const BusOp& before = batch->back();
            if (before.endsBatch || op.accessAtBit >= 0 || op.swapEvent >= 0 ||
                op.notBeforeBit > bitNow_)
                break;
        }
        bool merge = !operations.empty() && operations.back().write == op.write &&
                     operations.back().address + uint32_t(operations.back().count) == op.address &&
                     operations.back().count < eth::kMaximumCount;
        int addRequest = merge ? (op.write ? 1 : 0) : (op.write ? 3 : 2);
        int addReply = merge ? (op.write ? 0 : 1) : (op.write ? 1 : 2);
        int limit = accessAt >= 0 ? kTimedWords : eth::kMaximumWords;
        if (requestWords + addRequest > limit || replyWords + addReply > eth::kMaximumWords ||
            (!merge && int(operations.size()) >= eth::kMaximumOps))
            break;
        requestWords += addRequest;
        replyWords += addReply;
        if (merge) {
            operations.back().count++;
        } else {
            eth::Operation operation;
            operation.write = op.write;
            operation.address = op.address;
            operation.count = 1;
            operations.push_back(operation);
        }
        if (op.write)
            operations.back().data.push_back(op.data);
        pieces.push_back({operations.size() - 1, operations.back().count - 1, words++});
        batch->push_back(std::move(op));
        busQueue_.pop_front();
    }

    eth::RequestSpec spec;
    spec.operations = std::move(operations);
    spec.accessAtBit = accessAt;
    spec.label = batch->front().label +
                 (batch->size() > 1 ? " and " + std::to_string(batch->size() - 1) + " more"
                                    : std::string());
    batchPending_ = true;
    host_->request(std::move(spec), [this, batch, pieces](const eth::Exchange& exchange) {
        batchPending_ = false;
        const eth::Reply& reply = exchange.reply;
        bool executed = exchange.answered && reply.type == 8 && reply.result == 0;
        std::vector<BusResult> results(batch->size());
        std::vector<int> state(batch->size(), 0);   // 0 not run, 1 done, 2 failed
        for (size_t index = 0; index < batch->size(); index++) {
            const Piece& piece = pieces[index];
            BusResult& result = results[index];
            result.identifier = exchange.identifier;
            result.requestBit = result.answerBit = bitAt(reply.first);
            if (!executed) {
                result.error = true;
                result.value = eth::kCodeTimeout;
                state[index] = 2;
                continue;
            }
            if (piece.operation >= reply.results.size())
                continue;
            const eth::OperationResult& answer = reply.results[piece.operation];
            if (answer.done > piece.offset) {
                state[index] = 1;
                if ((*batch)[index].write == false && size_t(piece.offset) < answer.data.size())
                    result.value = answer.data[size_t(piece.offset)];
            } else if (answer.done == piece.offset && answer.code != 0) {
                state[index] = 2;
                result.error = true;
                result.value = uint32_t(answer.code);
            } else {
                continue;
            }
            if (size_t(piece.word) < exchange.accesses.size()) {
                result.requestBit = exchange.accesses[size_t(piece.word)].startBit;
                result.answerBit = exchange.accesses[size_t(piece.word)].endBit;
            }
        }
        if (!executed)
            fail("register request " + std::to_string(exchange.identifier) + " (" +
                 exchange.spec.label + ") " + (exchange.answered ? "was refused" : "got no reply"));

        // operations behind a failed one go out again, ahead of the rest
        for (size_t index = batch->size(); index-- > 0;)
            if (state[index] == 0)
                busQueue_.push_front((*batch)[index]);
        for (size_t index = 0; index < batch->size(); index++) {
            if (state[index] == 0)
                continue;
            const BusOp& op = (*batch)[index];
            if (config_.verbose)
                std::printf("bus %s %s %s -> %s %s (bits %lld to %lld, request %u)\n",
                            op.write ? "write" : "read", hex(op.address, 8).c_str(),
                            op.label.c_str(), results[index].error ? "error" : "ok",
                            hex(results[index].value, 8).c_str(),
                            (long long)results[index].requestBit,
                            (long long)results[index].answerBit, exchange.identifier);
            if (op.done)
                op.done(results[index]);
        }
    }, true);
}

// ============================================================================
// Failures
// ============================================================================

void Bench::fail(const std::string& message)
{
    failureCount_++;
    if (failureCount_ <= 200)
        std::printf("FAIL %s\n", message.c_str());
    else if (failureCount_ == 201)
        std::printf("FAIL further failures not printed\n");
}

void Bench::note(const std::string& message)
{
    std::printf("     %s\n", message.c_str());
}

// ============================================================================
// Clocks and lanes
// ============================================================================

Tick Bench::edgeTime(int64_t bit) const
{
    int64_t cycle = bit / kBitsPerCycle;
    int64_t edge = bit % kBitsPerCycle;
    if (cycle < 0 || cycle >= int64_t(cycleStart_.size()))
        return -1;
    return cycleStart_[size_t(cycle)] + (edge * cyclePeriod_[size_t(cycle)]) / kBitsPerCycle;
}

void Bench::machineRise()
{
    cycle_++;
    Tick period = kMachinePeriod;
    if (config_.driftPpm != 0) {
        double angle = 2.0 * M_PI * double(cycle_) / double(config_.driftCycles);
        period += Tick(std::lround(std::sin(angle) * config_.driftPpm * 1e-6 * kMachinePeriod));
    }
    cycleStart_.push_back(now_);
    cyclePeriod_.push_back(period);
    top_->machine_clk = 1;
    nextFall_ = now_ + period / 2;
    nextRise_ = now_ + period;
    nextSlot_ = now_ + period / 24;
    slot_ = 0;
    bitNow_ = cycle_ * kBitsPerCycle;

    if (scenario_ && started())
        scenario_->cycle(*this);
}

void Bench::machineFall()
{
    top_->machine_clk = 0;
    int64_t next = cycle_ + 1;
    if (gapRequest_ == 0 || !gapHoldsMarker_)
        top_->event_marker = markerBase_ >= 0 && next >= markerBase_ &&
                             (next - markerBase_) % kCyclesPerEvent == 0;

    // A stopped machine clock stays low and the lanes go quiet with it.
    if (stopRequest_ > 0) {
        stopBit_ = next * kBitsPerCycle;
        nextRise_ += stopRequest_;
        stopRequest_ = 0;
        top_->event_marker = 0;
        top_->rx_lane = 0;
    }

    // Logic on the machine clock holds its outputs through a gap. The marker
    // falls before the resumed edge, so the event clock takes it on the edge
    // of its own cycle and on every edge of the gap.
    if (gapRequest_ > 0) {
        Tick period = cyclePeriod_.back();
        stopBit_ = next * kBitsPerCycle;
        nextRise_ += gapRequest_ * period;
        if (gapHoldsMarker_)
            markerFall_ = nextRise_ - period / 2;
        gapRequest_ = 0;
    }
}

uint32_t Bench::outputLines() const
{
    return top_->tx_lane;
}

// Instant j of cycle k lies half a bit after edge j: output bit 12k + j is
// read here and input bit 12k + j + 1 is put on the pins.
void Bench::bitInstant(int slot)
{
    int64_t bit = cycle_ * kBitsPerCycle + slot;
    bitNow_ = bit;
    captureBit(bit);
    checkPhase(bit);

    if (slot == 0 && startPending_ && tableWrites_ == 0) {
        startPending_ = false;
        markerBase_ = cycle_ + 4;
        streamBase_ = markerBase_ * kBitsPerCycle + config_.frameOffsetBits;
        if (events() > 34 && (!scenario_ || scenario_->readsLanes()))
            laneReadEvent_ = scenario_ ? scenario_->laneReadEvent(events())
                                       : std::max(events() - 24, 10);
    }

    // The reads queue up only when due, so they hold no other access back.
    if (laneReadEvent_ >= 0 && bit >= inputStartBit(laneReadEvent_)) {
        readLanes(laneReadEvent_);
        laneReadEvent_ = -1;
    }

    int64_t position = bit + 1 - streamBase_;
    uint32_t lanes = 0;
    if (markerBase_ >= 0 && position >= 0 && position < int64_t(stream_.size()))
        lanes = stream_[size_t(position)];
    top_->rx_lane = lanes;

    slot_ = slot + 1;
    Tick period = cyclePeriod_.back();
    nextSlot_ = slot_ < kBitsPerCycle ? cycleStart_.back() + (Tick(2 * slot_ + 1) * period) / 24
                                      : INT64_MAX;
}

// Word phase 0 of an event starts 4 bits after the design's nominal frame
// start. Its shift from the stream's nominal start is set by each start-up
// of a word domain and must then stay, because the receivers keep their
// offsets. A shift that moves fails the run, and the expected frames then
// follow the new shift so that the comparison still shows everything else.
void Bench::checkPhase(int64_t bit)
{
    if (markerBase_ < 0)
        return;
    for (int bank = 0; bank < kWordBanks; bank++) {
        bool valid = getInt(bankPhaseValid_[size_t(bank)]) != 0;
        uint32_t phase = valid ? getInt(bankPhase_[size_t(bank)]) : 1u;
        bool load = phase == 0 && lastPhase_[size_t(bank)] != 0;
        lastPhase_[size_t(bank)] = phase;
        if (!valid) {
            shiftKnown_[size_t(bank)] = false;
            continue;
        }
        if (!load)
            continue;

        int64_t start = bit - kFrameToPhaseZeroBits - streamBase_;
        int64_t event = (start + kEventBits / 2) / kEventBits;
        if (start + kEventBits / 2 < 0)
            event = -1;
        int shift = int(start - kEventBits * event);
        std::vector<Shift>& list = shifts_[size_t(bank)];
        std::string where = "word domain " + std::to_string(bank) + " event " +
                            std::to_string(event);

        if (shiftKnown_[size_t(bank)]) {
            if (list.empty() || shift == list.back().bits)
                continue;
            std::string move = where + ": word phase 0 moved from " +
                               std::to_string(list.back().bits) + " to " + std::to_string(shift) +
                               " bits after the frames' nominal start";
            if (bit <= phaseMovesUntil_)
                note(move + " in a reload");
            else
                fail(move + " without a restart of the domain");
            list.push_back({event, shift});
            shiftRevision_++;
            continue;
        }

        // The word clock is high at instant j (half a bit after edge j)
        // when it rose on a machine edge and j mod 4 is 0 or 1, or when it
        // rose 2 bits later and j mod 4 is 2 or 3.
        bool high = ((getInt(wordClock_) >> bank) & 1) != 0;
        bool onEdge = high == (bit % 4 < 2);
        int fromMarker = shift + config_.frameOffsetBits;
        bool allowed = false;
        for (int candidate : kDesignStartBits)
            allowed = allowed || (candidate == fromMarker &&
                                  (onEdge ? candidate != kDesignStartBits[1]
                                          : candidate == kDesignStartBits[1]));
        if (!allowed)
            fail(where + ": word phase 0 starts " + std::to_string(shift) + " bits after the " +
                 "frames' nominal start with the word clock rising " +
                 (onEdge ? "on" : "2 bits after") + " machine edges, outside the start-up " +
                 "phases the frame offset allows for");
        else if (config_.verbose || !list.empty())
            note(where + ": design nominal frame start " + std::to_string(shift) +
                 " bits after the stream's, word clock rising " +
                 (onEdge ? "on" : "2 bits after") + " machine edges");
        shiftKnown_[size_t(bank)] = true;
        if (list.empty() || list.back().bits != shift) {
            list.push_back({std::max<int64_t>(event, 0), shift});
            shiftRevision_++;
        }
    }
}

int Bench::shiftOf(int bank, int64_t event) const
{
    const std::vector<Shift>& list = shifts_[size_t(bank)];
    if (list.empty())
        return 0;
    int bits = list.front().bits;
    for (const Shift& entry : list)
        if (event >= entry.event)
            bits = entry.bits;
    return bits;
}

int64_t Bench::eventStartBit(int64_t event, int bank) const
{
    return inputStartBit(event) + shiftOf(bank, event);
}

// ============================================================================
// Output capture
// ============================================================================

// A lane follows its frame grid and takes every window that starts with the
// sync word, whatever its CRC. A window with a correct CRC off the grid means
// the transmitter restarted its framing: the frame it cut is dropped and the
// grid moves.
void Bench::captureBit(int64_t bit)
{
    uint32_t pins = top_->tx_lane;
    if (scenario_)
        scenario_->outputBit(*this, bit, pins);
    for (int lane = 0; lane < pf::kOutputLanes; lane++) {
        std::vector<uint8_t>& history = window_[size_t(lane)];
        history.push_back(uint8_t((pins >> lane) & 1));
        if (history.size() > size_t(2 * kEventBits))
            history.erase(history.begin(), history.begin() + kEventBits);
        if (history.size() < size_t(kEventBits))
            continue;

        const uint8_t* frame = history.data() + history.size() - kEventBits;
        int64_t start = bit - kEventBits + 1;
        std::vector<OutputFrame>& list = frames_[size_t(lane)];

        // a frame cut by a stopped machine clock is not a frame
        if (stopBit_ > start && stopBit_ <= bit) {
            locked_[size_t(lane)] = false;
            continue;
        }

        bool onGrid = locked_[size_t(lane)] && start == nextFrameBit_[size_t(lane)];
        if (onGrid && !pf::syncMatches(frame)) {
            framingLost_[size_t(lane)].push_back(start);
            locked_[size_t(lane)] = false;
            onGrid = false;
        }
        if (!onGrid) {
            if (!pf::frameGood(frame))
                continue;
            if (locked_[size_t(lane)]) {
                while (!list.empty() && list.back().startBit > start - kEventBits)
                    list.pop_back();
                framingLost_[size_t(lane)].push_back(start);
            }
        }

        OutputFrame captured;
        captured.startBit = start;
        std::copy(frame, frame + kEventBits, captured.bits.begin());
        list.push_back(captured);
        locked_[size_t(lane)] = true;
        nextFrameBit_[size_t(lane)] = start + kEventBits;
    }
}

// ============================================================================
// Weight table swaps
// ============================================================================

// The table is written into the idle bank entry by entry, only where it
// differs from what that bank holds. The swap request must land after
// region 0 of the event before the swap has started and before region 0 of
// the swap event, so it is sent half an event after the swap event's nominal
// input start. The next table load follows the request, and the markers wait
// for the first load, so a late swap means the bus cannot keep up.
void Bench::scheduleSwap(int from)
{
    int event = from;
    while (event < events() && input_.events[size_t(event)].swapFile.empty())
        event++;
    if (event >= events())
        return;

    const std::string& file = input_.events[size_t(event)].swapFile;
    std::string directory = config_.eventPath.substr(0, config_.eventPath.find_last_of('/') + 1);
    pf::WeightTable table;
    std::string error;
    if (!pf::readWeightTable(file[0] == '/' ? file : directory + file, table, error)) {
        fail("swap table for event " + std::to_string(event) + ": " + error);
        return;
    }

    // Only the table an event uses is seen at the pins. When the active bank
    // already holds the new table, the swap changes nothing and is not sent.
    bool same = true;
    for (int index = 0; index < pf::kTableSize; index++)
        same = same && std::min(table.entry[size_t(index)], 256) ==
                       banks_[size_t(activeBank_)].entry[size_t(index)];
    if (same) {
        note("swap for event " + std::to_string(event) + " not sent, the active bank holds " +
             "its table already");
        scheduleSwap(event + 1);
        return;
    }

    int idle = 1 - activeBank_;
    int writes = 0;
    for (int index = 0; index < pf::kTableSize; index++) {
        int value = std::min(table.entry[size_t(index)], 256);
        if (value == banks_[size_t(idle)].entry[size_t(index)])
            continue;
        BusOp op;
        op.write = true;
        op.address = reg::kTable + uint32_t(index);
        op.data = uint32_t(value);
        op.label = "weight table";
        op.done = [this, event](const BusResult& result) {
            tableWrites_--;
            if (result.error)
                fail("weight table write for event " + std::to_string(event) +
                     " answered code " + std::to_string(result.value));
        };
        enqueue(std::move(op));
        banks_[size_t(idle)].entry[size_t(index)] = value;
        tableWrites_++;
        writes++;
    }
    activeBank_ = idle;

    BusOp swap;
    swap.write = true;
    swap.address = reg::kWeightSwap;
    swap.data = 1;
    swap.label = "weight swap";
    swap.swapEvent = event;
    swap.done = [this, event, writes](const BusResult& result) {
        int64_t window = eventStartBit(event);
        int64_t region0 = int64_t(grade_.region0Start) * grade_.algoCycleFifths / 5;
        if (result.error)
            fail("weight swap for event " + std::to_string(event) + " answered code " +
                 std::to_string(result.value));
        else if (result.answerBit > window + region0 - 24)
            fail("weight swap for event " + std::to_string(event) + " answered " +
                 std::to_string(result.answerBit - window) + " bits into the event, after " +
                 "its region 0, behind " + std::to_string(writes) + " table writes");
        else if (config_.verbose)
            note("swap for event " + std::to_string(event) + " after " +
                 std::to_string(writes) + " writes");
        scheduleSwap(event + 1);
    };
    enqueue(std::move(swap));
}

// ============================================================================
// Lane alignment read-back
// ============================================================================

// Late in a run every lane's state and locked offset are read, and they are
// judged at the end against the model's receiver as the expected frames use
// it. A read that straddles a frame judgement is skipped.
void Bench::readLanes(int64_t fromEvent)
{
    for (int lane = 0; lane < pf::kInputLanes; lane++) {
        for (int field : {0, 2}) {
            BusOp op;
            op.address = reg::kRxLane + uint32_t(lane) * 0x1000 + uint32_t(field);
            op.notBeforeBit = inputStartBit(fromEvent);
            op.label = field ? "lane offset" : "lane state";
            op.done = [this, lane, field](const BusResult& result) {
                if (result.error) {
                    fail("lane " + std::to_string(lane) + " register read answered code " +
                         std::to_string(result.value));
                    return;
                }
                // frame n is judged about 470 bits after its nominal start
                int bank = bankOfLane(lane);
                auto judged = [this, bank](int64_t bit) {
                    return int64_t(std::floor(double(bit - eventStartBit(0, bank) - 470) /
                                              kEventBits));
                };
                int64_t first = judged(result.requestBit - 30);
                int64_t last = judged(result.answerBit + 30);
                if (first != last || last + 1 >= events() || last < 0)
                    return;
                laneReads_.push_back({lane, field, last, result.value});
            };
            enqueue(std::move(op));
        }
    }
}

void Bench::judgeLaneReads()
{
    int judged = 0;
    for (const LaneRead& read : laneReads_) {
        const pf::LaneView& view = views_[size_t(read.event + 1)][size_t(read.lane)];
        if (view.state == pf::AlignState::Centre)
            continue;
        std::string after = " after event " + std::to_string(read.event);
        if (read.field == 0) {
            int state = int(read.value & 3);
            int model = view.state == pf::AlignState::Scan ? 0
                      : view.state == pf::AlignState::Lock ? 1 : 2;
            judged++;
            if (state != model)
                fail("lane " + std::to_string(read.lane) + " is in state " +
                     std::to_string(state) + after + ", the model in " + std::to_string(model));
        } else if (view.state == pf::AlignState::Aligned) {
            // five-bit two's complement, offsets -8 to 11
            int offset = int(read.value & 31);
            if (offset >= 16)
                offset -= 32;
            judged++;
            if (offset != view.offset)
                fail("lane " + std::to_string(read.lane) + " locked at offset " +
                     std::to_string(offset) + after + ", the model at " +
                     std::to_string(view.offset));
        }
    }
    if (events() > 34 && (!scenario_ || scenario_->readsLanes()) && judged < pf::kInputLanes)
        fail("only " + std::to_string(judged) + " lane state and offset reads could be judged");
}

// ============================================================================
// End of run reads
// ============================================================================

void Bench::finishChecks()
{
    bool clean = scenario_ == nullptr || scenario_->checksCounters();
    auto counter = [this, clean](uint32_t address, const std::string& what) {
        BusOp op;
        op.address = address;
        op.label = what;
        op.done = [this, what, clean](const BusResult& result) {
            if (result.error)
                fail(what + " read answered code " + std::to_string(result.value));
            else if (result.value != 0 && clean)
                fail(what + " is " + std::to_string(result.value) + ", expected 0");
            else if (result.value != 0)
                note(what + " is " + std::to_string(result.value) + " after the resets");
        };
        enqueue(std::move(op));
    };

    counter(reg::kAlgoCounter + reg::kScheduleCounter, "region schedule error counter");

    // drops, invalidations and candidate overflows against the model's totals
    if (!config_.countersPath.empty()) {
        auto compareCounter = [this](uint32_t address, uint64_t expected, const std::string& what) {
            BusOp op;
            op.address = address;
            op.label = what;
            op.done = [this, expected, what](const BusResult& result) {
                if (result.error)
                    fail(what + " read answered code " + std::to_string(result.value));
                else if (result.value != expected)
                    fail(what + " counted " + std::to_string(result.value) + ", the model " +
                         std::to_string(expected));
            };
            enqueue(std::move(op));
        };
        static const char* const kTypes[4] = {"track", "EM", "hadron", "muon"};
        for (int index = 0; index < 16; index++) {
            std::string which = std::string(kTypes[index % 4]) + " region " +
                                std::to_string(index / 4);
            compareCounter(reg::kDrops + uint32_t(index), counterTotals_.dropped[size_t(index)],
                           "DROPS " + which);
            compareCounter(reg::kInvalidated + uint32_t(index),
                           counterTotals_.invalidated[size_t(index)], "INVALIDATED " + which);
        }
        for (int region = 0; region < 4; region++)
            compareCounter(reg::kCandidateOverflows + uint32_t(region),
                           counterTotals_.overflows[size_t(region)],
                           "CANDIDATE_OVERFLOWS region " + std::to_string(region));
    }
    counter(reg::kAlgoCounter + reg::kPhaseCounter, "algorithm phase error counter");
    for (int lane = 0; lane < pf::kOutputLanes; lane++)
        counter(reg::kTxLane + uint32_t(lane) * 0x1000 + 4,
                "output lane " + std::to_string(lane) + " schedule error counter");
    for (int bank = 0; bank < 4; bank++)
        counter(reg::kWordDomain + uint32_t(bank) * 0x100 + 1,
                "word domain " + std::to_string(bank) + " phase error counter");

    // every Ethernet counter against the host's own count, and then the end
    host_->checkCounters("at the end of the run", [this]() {
        BusOp last;
        last.address = reg::kId;
        last.label = "identity";
        last.done = [this](const BusResult&) { finished_ = true; };
        enqueue(std::move(last));
    });
}

// ============================================================================
// Main loop
// ============================================================================

// The committed frames stand unless a scenario restarts something, adds a
// table swap, or the design's nominal frame start is not the stream's.
void Bench::rebuildExpectations()
{
    plan = ModelPlan();
    expect.assign(input_.events.size(), {});
    if (scenario_)
        scenario_->expectations(*this);

    bool shifted = false;
    for (const std::vector<Shift>& list : shifts_)
        for (const Shift& entry : list)
            shifted = shifted || entry.bits != 0;
    if (!shifted && plan.restarts.empty() && plan.tagRestart < 0 && plan.swaps.empty() &&
        plan.splices.empty() && plan.badEvents.empty()) {
        expectedFrames = fileExpected_;
        otherFrames = fileExpected_;
        runModel(plan, false, &views_);
        return;
    }

    ModelPlan received = plan;
    received.badEvents.clear();
    std::vector<pf::EventResult> results = runModel(received, true, &views_);
    expectedFrames.assign(results.size(), {});
    for (size_t event = 0; event < results.size(); event++)
        expectedFrames[event] = results[event].outputs;
    if (!scenario_)
        counterTotals_ = totalsOf(results);

    // The frame in flight at a lane reset may also pass as received.
    otherFrames = expectedFrames;
    int64_t kept = -1;
    for (const LaneRestart& restart : plan.restarts)
        if (restart.keepFirst)
            kept = restart.maskFrom;
    if (kept >= 0 && kept < events()) {
        ModelPlan plain = plan;
        plain.restarts.clear();
        std::vector<pf::EventResult> received = runModel(plain, true, nullptr);
        for (int lane = 0; lane < pf::kOutputLanes; lane++) {
            otherFrames[size_t(kept)][size_t(lane)] = received[size_t(kept)].outputs[size_t(lane)];
            expect[size_t(kept)][size_t(lane)].allowed |= kAllowOther;
            expect[size_t(kept)][size_t(lane)].boundary = true;
        }
    }

    // An event whose frames a gap cut may go out with every lane masked.
    if (!plan.badEvents.empty()) {
        std::vector<pf::EventResult> bad = runModel(plan, true, nullptr);
        for (int64_t event : plan.badEvents)
            if (event >= 0 && event < events())
                otherFrames[size_t(event)] = bad[size_t(event)].outputs;
    }

    if (plan.tagRestart >= 0)
        for (int64_t event = plan.tagRestart; event < events(); event++)
            for (int lane = 0; lane < pf::kOutputLanes; lane++) {
                int tag = int((event - plan.tagRestart) & 0xFF);
                pf::FrameBits& frame = expectedFrames[size_t(event)][size_t(lane)];
                frame = retag(frame, tag);
                pf::FrameBits& other = otherFrames[size_t(event)][size_t(lane)];
                other = retag(other, tag);
            }
}

RunSummary Bench::run()
{
    auto wallStart = std::chrono::steady_clock::now();

#if VM_TRACE
    std::unique_ptr<TraceFile> trace;
    if (!config_.trace.empty()) {
        context_->traceEverOn(true);
        trace = std::make_unique<TraceFile>();
        top_->trace(trace.get(), 99);
        trace->open(config_.trace.c_str());
    }
#endif

    // independent clocks: own offset from nominal and own start phase
    uint64_t mix = config_.seed * 0x9E3779B97F4A7C15ull;
    controlOrigin_ = Tick((mix >> 20) % kControlPeriod) + 1;
    controlHalf_ = kControlPeriod / 2.0 / (1.0 + config_.controlPpm * 1e-6);
    controlNext_ = controlOrigin_;

    top_->machine_clk = 0;
    top_->event_marker = 0;
    top_->ref_clk_125 = 0;
    top_->rgmii_rxc = 0;
    top_->rgmii_rx_ctl = 0;
    top_->rgmii_rxd = 0;
    top_->mdio = 1;
    top_->rx_lane = 0;
    nextRise_ = kMachinePeriod / 2;
    nextFall_ = INT64_MAX;
    nextSlot_ = INT64_MAX;
    top_->eval();

    // The host clock runs at its own offset from the board's reference and
    // wanders in phase by a few hundred picoseconds.
    eth::PinRefs pins;
    pins.rxc = &top_->rgmii_rxc;
    pins.rxControl = &top_->rgmii_rx_ctl;
    pins.rxData = &top_->rgmii_rxd;
    pins.txc = &top_->rgmii_txc;
    pins.txControl = &top_->rgmii_tx_ctl;
    pins.txData = &top_->rgmii_txd;
    pins.mdc = &top_->mdc;
    pins.mdio = &top_->mdio;
    pins.mdioOut = &top_->mdio__out;
    pins.mdioEnable = &top_->mdio__en;
    pins.phyReset = &top_->phy_reset_n;
    eth::ClockShape shape;
    shape.origin = Tick((mix >> 40) % kControlPeriod) + 1;
    shape.halfPeriod = controlHalf_ / (1.0 + config_.rgmiiPpm * 1e-6);
    shape.wanderTicks = config_.rgmiiWanderPs * double(kTicksPerNs) / 1000.0;
    shape.wanderPeriod = 37000.0 * double(kTicksPerNs);
    shape.randomWalk = config_.rgmiiRandomWalk;
    shape.seed = config_.seed;
    port_.configure(shape, pins);
    port_.fault = [this](const std::string& text) { fail("RGMII transmit pins: " + text); };
    phy_.connect(pins);
    phy_.fault = [this](const std::string& text) { fail("MDIO: " + text); };

    eth::HostHooks hooks;
    hooks.fail = [this](const std::string& text) { fail(text); };
    hooks.note = [this](const std::string& text) { note(text); };
    hooks.bitAt = [this](Tick time) { return bitAt(time); };
    hooks.timeOfBit = [this](int64_t bit) { return timeOfBit(bit); };
    hooks.verbose = config_.verbose;
    host_ = std::make_unique<eth::Host>(port_, hooks, config_.seed);

    // start-up: ARP for the board, wait for every domain, then start the markers
    std::function<void(const BusResult&)> poll;
    poll = [this, &poll](const BusResult& result) {
        uint32_t status = result.value;
        if (!result.error && reg::domainsUp(status)) {
            if (!(status >> 17 & 1))
                fail("STATUS " + hex(status, 8) + " shows no Ethernet receive clock");
            BusOp grade;
            grade.address = reg::kGrade;
            grade.label = "grade";
            grade.done = [this](const BusResult& answer) {
                if (answer.error || int(answer.value & 0xFF) != grade_.number)
                    fail("GRADE reads " + hex(answer.value, 8) + ", the bench is built for grade " +
                         std::to_string(grade_.number));
            };
            enqueue(std::move(grade));
            startPending_ = true;
            if (scenario_)
                scenario_->start(*this);
            scheduleSwap(0);
            if (config_.verbose)
                note("design up at " + std::to_string(nanoseconds(now_)) + " ns, status " +
                     hex(status, 8));
            return;
        }
        if (nanoseconds(now_) > 400000) {
            fail("design not up after 400 us, status " + hex(status, 8));
            finished_ = true;
            return;
        }
        BusOp op;
        op.address = reg::kStatus;
        op.notBeforeBit = bitNow_ + 1000;
        op.label = "status";
        op.done = poll;
        enqueue(std::move(op));
    };
    bool arpSent = false;
    {
        BusOp op;
        op.address = reg::kStatus;
        op.label = "status";
        op.done = poll;
        enqueue(std::move(op));
    }

    Tick verilatorNext = INT64_MAX;
    while (!finished_) {
        verilatorNext = top_->eventsPending() ? Tick(top_->nextTimeSlot()) : INT64_MAX;
        Tick portNext = port_.next();
        Tick next = std::min({nextRise_, nextFall_, nextSlot_, controlNext_, portNext,
                              verilatorNext, markerFall_});
        now_ = next;
        context_->time(uint64_t(next));

        if (markerFall_ == next) {
            top_->event_marker = 0;
            markerFall_ = INT64_MAX;
        }
        if (nextSlot_ == next)
            bitInstant(slot_);
        if (nextFall_ == next) {
            machineFall();
            nextFall_ = INT64_MAX;
        }
        if (nextRise_ == next)
            machineRise();
        if (controlNext_ == next) {
            controlEdges_++;
            bool rising = (controlEdges_ & 1) == 1;
            top_->ref_clk_125 = rising;
            if (!rising) {
                if (!arpSent && (top_->phy_reset_n & 1)) {
                    arpSent = true;
                    host_->arp(host_->board.ip);
                }
                busStep();
                if (scenario_)
                    scenario_->control(*this);
            }
            controlNext_ = controlOrigin_ + Tick(std::floor(double(controlEdges_) * controlHalf_));
        }
        if (portNext == next)
            port_.service(next);

        top_->eval();
        port_.afterEval(now_);
        phy_.afterEval(now_);
#if VM_TRACE
        if (trace)
            trace->dump(context_->time());
#endif

        int revision = (scenario_ ? scenario_->revision() : 0) * 4096 + shiftRevision_;
        if (revision != revision_) {
            revision_ = revision;
            rebuildExpectations();
        }

        // the run ends once the last event's frames have left
        if (started() && !finishing_ && (!scenario_ || scenario_->done(*this))) {
            int64_t end = eventStartBit(events() - 1) + 4 * grade_.outFrameStart +
                          2 * kEventBits;
            if (bitNow_ > end) {
                finishing_ = true;
                finishChecks();
            }
        }
        if (nanoseconds(now_) > 1e3 * (500.0 + 1.2 * events())) {
            fail("simulation time limit reached");
            break;
        }
    }

#if VM_TRACE
    if (trace)
        trace->close();
#endif

    runDone_ = true;

    // phy_reset_n rises PHY_RESET_CYCLES control cycles after configuration,
    // plus the few cycles of the control reset
    if (phyResetCycles < config_.phyResetCycles || phyResetCycles > config_.phyResetCycles + 64)
        fail("phy_reset_n rose after " + std::to_string(phyResetCycles) + " control cycles, " +
             "PHY_RESET_CYCLES is " + std::to_string(config_.phyResetCycles));
    if (context_->errorCount())
        fail("the design reported " + std::to_string(context_->errorCount()) +
             " assertion errors");
    RunSummary summary;
    rebuildExpectations();
    compare(summary);
    measure(summary);
    judgeLaneReads();
    if (scenario_)
        scenario_->judge(*this);
    summary.otherFailures = failureCount_;
    summary.wallSeconds = std::chrono::duration<double>(std::chrono::steady_clock::now() -
                                                        wallStart).count();
    summary.simulatedUs = nanoseconds(now_) / 1000.0;
    return summary;
}

} // namespace tb
