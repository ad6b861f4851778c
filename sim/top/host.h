// ============================================================================
// host.h : register protocol host and Ethernet counter mirror
// ============================================================================

#ifndef TB_HOST_H
#define TB_HOST_H

#include <map>
#include <memory>

#include "ethernet.h"

namespace tb {
namespace eth {

// ============================================================================
// Register protocol
// ============================================================================

constexpr uint32_t kMagic     = 0x5046;
constexpr int kMaximumWords   = 368;
constexpr int kMaximumCount   = 256;
constexpr int kMaximumOps     = 255;

enum Code { kCodeOk = 0, kCodeReset = 1, kCodeTimeout = 2, kCodeAddress = 3, kCodeAccess = 4,
            kCodeBusy = 5 };

struct Operation {
    bool write = false;
    uint32_t address = 0;
    int count = 1;
    std::vector<uint32_t> data;      // write data
};

struct OperationResult {
    int opcode = 0;
    int code = 0;
    int done = 0;
    std::vector<uint32_t> data;
};

struct Reply {
    int type = 0;                    // 8 reply, 9 status reply
    int result = 0;                  // 0 executed, 1 out of sequence, 2 malformed
    uint32_t identifier = 0;
    std::vector<OperationResult> results;
    uint32_t last = 0;
    bool stored = false;
    std::vector<uint32_t> words;
    Station from;
    Tick first = 0;
};

std::vector<uint32_t> requestWords(int type, uint32_t identifier,
                                   const std::vector<Operation>& operations);
int requestLength(const std::vector<Operation>& operations);
int replyLength(const std::vector<Operation>& operations);
bool parseReply(const std::vector<uint32_t>& words, Reply& reply, std::string& error);

// ============================================================================
// Ethernet counters, 32'h088 to 32'h09B
// ============================================================================

enum Counter {
    kRxFrames, kRxFcsErrors, kTxFrames, kRequests, kDuplicates, kOutOfSequence, kMalformed,
    kStatusRequests, kRxPhyErrors, kRxRunts, kRxOversize, kRxOverflows, kRxAddressDrops,
    kRxProtocolDrops, kRxIpErrors, kRxIpAddressDrops, kRxPortDrops, kArpReplies, kIcmpReplies,
    kEthRxResets, kCounters
};

constexpr uint32_t kCounterBase = 0x088;
const char* counterName(int counter);

// what becomes of a frame the host sends
enum class Fate { Certain, Maybe };

struct Range {
    uint64_t low = 0;
    uint64_t high = 0;
};

// ============================================================================
// Bus accesses seen on the master port
// ============================================================================

struct Access {
    bool write = false;
    uint32_t address = 0;
    uint32_t data = 0;
    bool error = false;
    uint32_t answer = 0;
    int64_t startBit = 0;
    int64_t endBit = 0;
    Tick start = 0;
    Tick end = 0;
};

// ============================================================================
// Host
// ============================================================================

struct RequestSpec {
    int type = 0;                    // 0 request, 1 status request
    bool autoIdentifier = true;      // LAST + 1, as the host knows it
    uint32_t identifier = 0;
    std::vector<Operation> operations;
    std::vector<uint32_t> raw;       // sent instead of the built request when not empty
    int outcome = kRequests;         // counter the board counts the request in
    Tick notBefore = 0;
    int64_t accessAtBit = -1;        // first bus access wanted at this bit
    bool dropFirstReply = false;
    bool allowLoss = false;          // a missing reply is resent without a failure
    bool followSequence = true;      // out of sequence: status request, then renumber
    int padding = 0;                 // bytes after the IP packet, beyond its length
    std::function<void()> onStart;   // called as the request goes to the port
    std::string label;
};

struct Exchange {
    RequestSpec spec;
    uint32_t identifier = 0;
    std::vector<uint32_t> words;
    int attempts = 0;
    Tick sentFirst = 0;
    Tick sentLast = 0;
    int64_t sentLastBit = 0;
    std::vector<Access> accesses;    // of the latest attempt
    int accessCount = 0;             // over every attempt
    bool answered = false;
    Reply reply;
    std::vector<Reply> dropped;
    Tick deadline = 0;
    Tick resendAt = -1;
    bool onWire = false;
};

using ExchangeDone = std::function<void(const Exchange&)>;

struct EchoSpec {
    int dataBytes = 56;
    int preamble = 7;
    int gap = kMinimumGap;
    Tick notBefore = 0;
};

struct HostHooks {
    std::function<void(const std::string&)> fail;
    std::function<void(const std::string&)> note;
    std::function<int64_t(Tick)> bitAt;        // bench bit of a time
    std::function<Tick(int64_t)> timeOfBit;    // time of a bench bit, estimated ahead
    bool verbose = false;
};

class Host {
public:
    Host(RgmiiPort& port, const HostHooks& hooks, uint64_t seed);

    // called on every falling control clock edge
    void service(Tick now);
    void frameSeen(const SeenFrame& frame);
    void access(const Access& access);

    // register protocol; a request ahead of the queue goes out next
    void request(RequestSpec spec, ExchangeDone done, bool ahead = false);
    bool idle() const;
    bool requestIdle() const { return !outstanding_ && requests_.empty(); }
    bool exchangeIdle() const { return !outstanding_; }
    uint32_t nextIdentifier() const { return next_; }
    void setNextIdentifier(uint32_t identifier) { next_ = identifier; }
    // the board lost LAST and the stored reply
    void boardReset();
    // a pending request goes out again at this time, counted as new by a
    // board that lost it
    void resendAt(Tick time, Fate fate = Fate::Maybe);
    const Exchange* outstanding() const { return outstanding_.get(); }
    Tick latencyFor(int words) const;

    // other frames
    void ping(const EchoSpec& spec);
    void arp(uint32_t target, const Station* as = nullptr);
    // a frame judged by the board as the counters say
    void sendFrame(WireFrame frame, const std::vector<int>& counters, Fate fate = Fate::Certain);
    // frames that a reset cuts off pass until this time
    void allowStray(Tick until) { strayUntil_ = until; }

    // addresses
    Station host;
    Station board;
    MacAddress boardMacDefault{};
    uint32_t boardIpDefault = 0;

    // counters
    std::array<Range, kCounters> mirror{};
    void expect(int counter, Fate fate = Fate::Certain, int count = 1);
    // reads every Ethernet counter and compares it with the mirror
    void checkCounters(const std::string& when, std::function<void()> then = nullptr);
    void clearMirror();

    int framesSeen() const { return framesSeen_; }
    int64_t resends() const { return resends_; }

private:
    struct Awaited {
        std::string what;
        std::function<bool(const Decoded&)> matches;
        std::function<void(const Decoded&, std::vector<std::string>&)> judge;
        Tick deadline = -1;
        bool sent = false;
        int key = 0;
    };

    void await(Awaited entry, WireFrame& frame);
    void countAttempt(const Exchange& exchange, bool first, Fate fate);

    void startExchange(Tick now);
    void transmit(Exchange& exchange, Tick notBefore);
    void handleReply(const Decoded& decoded, Tick first);
    void complete(Tick now);
    Bytes udpFrame(const Exchange& exchange) const;

    RgmiiPort& port_;
    HostHooks hooks_;
    std::deque<std::pair<RequestSpec, ExchangeDone>> requests_;
    std::unique_ptr<Exchange> outstanding_;
    ExchangeDone outstandingDone_;
    uint32_t next_ = 0;
    std::map<uint32_t, int> answeredBefore_;    // identifiers whose late copies may return
    std::map<int, Tick> latency_;                // request words to first access
    std::deque<Awaited> awaited_;
    uint16_t echoSequence_ = 0;
    int awaitedKeys_ = 0;
    int framesSeen_ = 0;
    int64_t resends_ = 0;
    Tick strayUntil_ = -1;
    Tick now_ = 0;
    uint64_t seed_;
};

} // namespace eth
} // namespace tb

#endif
