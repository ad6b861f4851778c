// ============================================================================
// host.cpp : register protocol host and Ethernet counter mirror
// ============================================================================

#include "host.h"

#include <algorithm>
#include <cstdio>

namespace tb {
namespace eth {

// ============================================================================
// Register protocol
// ============================================================================

std::vector<uint32_t> requestWords(int type, uint32_t identifier,
                                   const std::vector<Operation>& operations)
{
    std::vector<uint32_t> words;
    uint32_t count = type == 1 ? 0 : uint32_t(operations.size());
    words.push_back(kMagic << 16 | 1u << 12 | uint32_t(type & 15) << 8 | (count & 0xFF));
    words.push_back(identifier);
    for (const Operation& operation : operations) {
        words.push_back((operation.write ? 2u : 1u) << 28 | uint32_t(operation.count & 0xFFFF));
        words.push_back(operation.address);
        if (operation.write)
            words.insert(words.end(), operation.data.begin(), operation.data.end());
    }
    return words;
}

int requestLength(const std::vector<Operation>& operations)
{
    int words = 2;
    for (const Operation& operation : operations)
        words += 2 + (operation.write ? operation.count : 0);
    return words;
}

int replyLength(const std::vector<Operation>& operations)
{
    int words = 2;
    for (const Operation& operation : operations)
        words += 1 + (operation.write ? 0 : operation.count);
    return words;
}

// The number of results follows from the datagram length, so the results
// are walked to its end.
bool parseReply(const std::vector<uint32_t>& words, Reply& reply, std::string& error)
{
    if (words.size() < 2) {
        error = "reply of " + std::to_string(words.size()) + " words";
        return false;
    }
    reply.words = words;
    if (words[0] >> 16 != kMagic || (words[0] >> 12 & 15) != 1) {
        error = "reply header " + std::to_string(words[0]) + " has a wrong magic or version";
        return false;
    }
    reply.type = int(words[0] >> 8 & 15);
    reply.result = int(words[0] & 0xFF);
    reply.identifier = words[1];
    if (reply.type != 8 && reply.type != 9) {
        error = "reply type " + std::to_string(reply.type);
        return false;
    }
    if (reply.type == 9 || reply.result == 1) {
        if (words.size() != 4 || (words[3] & ~1u) != 0) {
            error = "status or out-of-sequence reply of " + std::to_string(words.size()) +
                    " words, or with reserved bits set";
            return false;
        }
        reply.last = words[2];
        reply.stored = words[3] & 1;
        return true;
    }
    if (reply.result == 2) {
        if (words.size() != 2) {
            error = "malformed reply of " + std::to_string(words.size()) + " words";
            return false;
        }
        return true;
    }
    if (reply.result != 0) {
        error = "reply result " + std::to_string(reply.result);
        return false;
    }
    size_t at = 2;
    while (at < words.size()) {
        OperationResult result;
        uint32_t word = words[at++];
        result.opcode = int(word >> 28);
        result.code = int(word >> 20 & 15);
        result.done = int(word & 0xFFFF);
        if ((word >> 24 & 15) || (word >> 16 & 15) || (result.opcode != 1 && result.opcode != 2)) {
            error = "result word " + std::to_string(word) + " has a wrong opcode or reserved bits";
            return false;
        }
        if (result.opcode == 1) {
            if (at + size_t(result.done) > words.size()) {
                error = "read result of " + std::to_string(result.done) + " words runs past the " +
                        "reply";
                return false;
            }
            result.data.assign(words.begin() + long(at), words.begin() + long(at) + result.done);
            at += size_t(result.done);
        }
        reply.results.push_back(result);
    }
    return true;
}

// ============================================================================
// Counters
// ============================================================================

const char* counterName(int counter)
{
    static const char* const kNames[kCounters] = {
        "RX_FRAMES", "RX_FCS_ERRORS", "TX_FRAMES", "REQUESTS", "DUPLICATES", "OUT_OF_SEQUENCE",
        "MALFORMED", "STATUS_REQUESTS", "RX_PHY_ERRORS", "RX_RUNTS", "RX_OVERSIZE",
        "RX_OVERFLOWS", "RX_ADDRESS_DROPS", "RX_PROTOCOL_DROPS", "RX_IP_ERRORS",
        "RX_IP_ADDRESS_DROPS", "RX_PORT_DROPS", "ARP_REPLIES", "ICMP_REPLIES", "ETH_RX_RESETS"};
    return counter >= 0 && counter < kCounters ? kNames[counter] : "?";
}

void Host::expect(int counter, Fate fate, int count)
{
    Range& range = mirror[size_t(counter)];
    if (fate == Fate::Certain)
        range.low += uint64_t(count);
    range.high += uint64_t(count);
}

void Host::clearMirror()
{
    mirror.fill(Range());
}

// The reading request is counted in RX_FRAMES and REQUESTS either before
// or after its own read, and its reply is not yet sent.
void Host::checkCounters(const std::string& when, std::function<void()> then)
{
    auto expected = std::make_shared<std::array<Range, kCounters>>();
    RequestSpec spec;
    spec.onStart = [this, expected]() {
        *expected = mirror;
        (*expected)[kRxFrames].high++;
        (*expected)[kRequests].high++;
    };
    Operation read;
    read.address = kCounterBase;
    read.count = kCounters;
    spec.operations.push_back(read);
    spec.label = "Ethernet counters " + when;
    request(spec, [this, expected, when, then](const Exchange& exchange) {
        const Reply& reply = exchange.reply;
        if (!exchange.answered || reply.results.size() != 1 || reply.results[0].code != 0 ||
            reply.results[0].data.size() != size_t(kCounters)) {
            hooks_.fail("Ethernet counters " + when + " could not be read");
        } else {
            for (int counter = 0; counter < kCounters; counter++) {
                uint64_t value = reply.results[0].data[size_t(counter)];
                const Range& range = (*expected)[size_t(counter)];
                if (value < range.low || value > range.high)
                    hooks_.fail(std::string(counterName(counter)) + " is " +
                                std::to_string(value) + " " + when + ", expected " +
                                std::to_string(range.low) +
                                (range.high != range.low ? " to " + std::to_string(range.high)
                                                         : std::string()));
            }
        }
        if (then)
            then();
    });
}

// ============================================================================
// Host
// ============================================================================

constexpr Tick kTicksPerUs = 960000;
constexpr Tick kControlTicks = 7680;

// A request is resent after 150 us plus 0.5 us per word it moves, instead
// of the 10 ms of the interface, because the bench knows the longest
// execution. The 150 us cover two echo requests of the largest size that the
// board may answer first, at about 40 us each.
static Tick replyTimeout(const std::vector<Operation>& operations)
{
    int words = 0;
    for (const Operation& operation : operations)
        words += operation.count;
    return 150 * kTicksPerUs + Tick(words) * kTicksPerUs / 2;
}

// An echo or ARP reply may wait behind a request of 356 lane memory words
// and two echo replies of the largest size, and is taken at its last byte.
constexpr Tick kEchoWindow = 250 * kTicksPerUs;

Host::Host(RgmiiPort& port, const HostHooks& hooks, uint64_t seed)
    : port_(port), hooks_(hooks), seed_(seed)
{
    host.mac = {0x02, 0x00, 0x5E, 0x10, 0x00, 0x01};
    host.ip = 0xC0A80101;
    host.port = uint16_t(49152 + seed % 1000);
    boardMacDefault = {0x02, 0x50, 0x46, 0x00, 0x00, 0x10};
    boardIpDefault = 0xC0A80110;
    board.mac = boardMacDefault;
    board.ip = boardIpDefault;
    board.port = kRegisterPort;
    // the identifiers wrap within the start-up of every run
    next_ = 0xFFFFFFFEu;
    port_.received = [this](const SeenFrame& frame) { frameSeen(frame); };
    if (hooks_.verbose)
        port_.transmitted = [this](const WireFrame& frame, Tick first, Tick last) {
            hooks_.note("frame '" + frame.label + "' of " + std::to_string(frame.bytes.size() + 4) +
                        " bytes to the board, bits " + std::to_string(hooks_.bitAt(first)) +
                        " to " + std::to_string(hooks_.bitAt(last)));
        };
}

bool Host::idle() const
{
    return requestIdle() && !port_.transmitting() && awaited_.empty();
}

void Host::request(RequestSpec spec, ExchangeDone done, bool ahead)
{
    if (ahead)
        requests_.emplace_front(std::move(spec), std::move(done));
    else
        requests_.emplace_back(std::move(spec), std::move(done));
}

void Host::boardReset()
{
    clearMirror();
    board.mac = boardMacDefault;
    board.ip = boardIpDefault;
    answeredBefore_.clear();
}

void Host::resendAt(Tick time, Fate fate)
{
    if (!outstanding_)
        return;
    outstanding_->resendAt = time;
    resends_++;
    countAttempt(*outstanding_, true, fate);
    transmit(*outstanding_, time);
}

// A request that may be lost is counted as perhaps seen. A copy sent again
// without a loss is answered from the stored reply.
void Host::countAttempt(const Exchange& exchange, bool first, Fate fate)
{
    expect(kRxFrames, fate);
    if (first || exchange.spec.allowLoss)
        expect(exchange.spec.outcome, fate);
    if (!first)
        expect(kDuplicates, fate);
    expect(kTxFrames, fate);
}

// The engine reads a whole request before its first access, so the time
// from the end of the frame grows with its length. A straight line is
// fitted through the latest time measured for every length.
Tick Host::latencyFor(int words) const
{
    if (latency_.empty())
        return kTicksPerUs;
    double count = 0, sumWords = 0, sumTime = 0, sumSquares = 0, sumProducts = 0;
    for (const auto& [length, time] : latency_) {
        count++;
        sumWords += length;
        sumTime += double(time);
        sumSquares += double(length) * length;
        sumProducts += double(length) * double(time);
    }
    double spread = count * sumSquares - sumWords * sumWords;
    // one byte of the request per control cycle until two lengths are known
    double slope = spread > 0 ? (count * sumProducts - sumWords * sumTime) / spread
                              : 4.0 * double(kControlTicks);
    double offset = (sumTime - slope * sumWords) / count;
    return Tick(offset + slope * words);
}

Bytes Host::udpFrame(const Exchange& exchange) const
{
    Bytes payload;
    for (uint32_t word : exchange.words)
        put32(payload, word);
    Bytes frame = concat({ethernetHeader(board.mac, host.mac, kTypeIpv4),
                          ipv4Packet(host.ip, board.ip, kProtocolUdp,
                                     udpDatagram(host.port, kRegisterPort, payload))});
    frame.insert(frame.end(), size_t(exchange.spec.padding), 0xEE);
    if (frame.size() < 60)
        frame.resize(60, 0);
    return frame;
}

void Host::startExchange(Tick now)
{
    auto [spec, done] = std::move(requests_.front());
    requests_.pop_front();
    outstanding_ = std::make_unique<Exchange>();
    outstandingDone_ = std::move(done);
    Exchange& exchange = *outstanding_;
    exchange.spec = std::move(spec);
    exchange.identifier = exchange.spec.autoIdentifier ? next_ : exchange.spec.identifier;
    exchange.words = !exchange.spec.raw.empty()
                         ? exchange.spec.raw
                         : requestWords(exchange.spec.type, exchange.identifier,
                                        exchange.spec.operations);
    if (!exchange.spec.raw.empty() && exchange.words.size() > 1)
        exchange.identifier = exchange.words[1];

    if (exchange.spec.onStart)
        exchange.spec.onStart();
    countAttempt(exchange, true, exchange.spec.allowLoss ? Fate::Maybe : Fate::Certain);

    Tick notBefore = std::max(now, exchange.spec.notBefore);
    if (exchange.spec.accessAtBit >= 0 && hooks_.timeOfBit) {
        Tick length = Tick(8 + udpFrame(exchange).size() + 4) * Tick(port_.period());
        Tick target = hooks_.timeOfBit(exchange.spec.accessAtBit) -
                      latencyFor(int(exchange.words.size())) - length;
        notBefore = std::max(notBefore, target);
    }
    transmit(exchange, notBefore);
}

void Host::transmit(Exchange& exchange, Tick notBefore)
{
    WireFrame frame;
    frame.bytes = udpFrame(exchange);
    frame.notBefore = notBefore;
    frame.label = exchange.spec.label;
    Exchange* target = &exchange;
    int attempt = ++exchange.attempts;
    exchange.onWire = true;
    frame.sent = [this, target, attempt](Tick first, Tick last) {
        if (outstanding_.get() != target || target->attempts != attempt)
            return;
        target->sentFirst = first;
        target->sentLast = last;
        target->sentLastBit = hooks_.bitAt ? hooks_.bitAt(last) : 0;
        target->accesses.clear();
        target->deadline = last + replyTimeout(target->spec.operations);
        if (hooks_.verbose)
            hooks_.note("request " + std::to_string(target->identifier) + " " +
                        target->spec.label + " sent, attempt " + std::to_string(attempt));
    };
    exchange.deadline = -1;
    port_.send(std::move(frame));
}

void Host::service(Tick now)
{
    now_ = now;

    // echo and ARP replies that did not come
    for (auto entry = awaited_.begin(); entry != awaited_.end();) {
        if (entry->deadline >= 0 && now > entry->deadline) {
            hooks_.fail("no reply to " + entry->what);
            entry = awaited_.erase(entry);
        } else {
            ++entry;
        }
    }

    if (outstanding_) {
        Exchange& exchange = *outstanding_;
        if (exchange.deadline >= 0 && now > exchange.deadline && exchange.resendAt < 0) {
            bool expected = exchange.spec.allowLoss ||
                            (exchange.spec.dropFirstReply && exchange.dropped.size() == 1 &&
                             exchange.attempts == 1);
            if (!expected || exchange.attempts >= 4) {
                hooks_.fail("no reply to request " + std::to_string(exchange.identifier) + " (" +
                            exchange.spec.label + ") after " + std::to_string(exchange.attempts) +
                            " attempts");
            }
            if (exchange.attempts >= 4) {
                complete(now);
            } else {
                resends_++;
                countAttempt(exchange, false,
                             exchange.spec.allowLoss ? Fate::Maybe : Fate::Certain);
                transmit(exchange, now);
            }
        }
    }
    if (!outstanding_ && !requests_.empty())
        startExchange(now);
}

void Host::access(const Access& access)
{
    if (!outstanding_ || !outstanding_->onWire) {
        hooks_.fail("bus access to " + std::to_string(access.address) + " at bit " +
                    std::to_string(access.startBit) + " with no request outstanding");
        return;
    }
    outstanding_->accesses.push_back(access);
    outstanding_->accessCount++;
}

// ============================================================================
// Frames from the board
// ============================================================================

void Host::frameSeen(const SeenFrame& frame)
{
    framesSeen_++;
    std::vector<std::string> faults;
    bool stray = now_ <= strayUntil_;

    // preamble, start byte, FCS, length and gap
    Bytes preamble(7, 0x55);
    preamble.push_back(0xD5);
    if (frame.preamble != preamble)
        faults.push_back("preamble of " + std::to_string(frame.preamble.size()) +
                         " bytes is not seven 8'h55 and the start byte");
    if (frame.error)
        faults.push_back("TX_ER during the frame");
    if (frame.gap < kMinimumGap)
        faults.push_back("gap of " + std::to_string(frame.gap) + " byte times before it");
    size_t length = frame.bytes.size();
    if (length < size_t(kMinimumFrame) || length > size_t(kMaximumFrame))
        faults.push_back("length of " + std::to_string(length) + " bytes");
    if (length >= 4) {
        uint32_t fcs = crc32(frame.bytes.data(), length - 4);
        uint32_t sent = 0;
        for (int index = 0; index < 4; index++)
            sent |= uint32_t(frame.bytes[length - 4 + size_t(index)]) << (8 * index);
        if (fcs != sent)
            faults.push_back("FCS wrong");
    }
    if (!faults.empty()) {
        if (stray) {
            hooks_.note("frame cut by the reset: " + faults.front());
            return;
        }
        for (const std::string& text : faults)
            hooks_.fail("frame from the board at bit " + std::to_string(hooks_.bitAt(frame.first)) +
                        ": " + text);
        return;
    }

    Bytes body(frame.bytes.begin(), frame.bytes.end() - 4);
    Decoded decoded = decodeReply(body, faults);
    for (const std::string& text : faults)
        hooks_.fail("frame from the board at bit " + std::to_string(hooks_.bitAt(frame.first)) +
                    ": " + text);
    handleReply(decoded, frame.first);
}

void Host::handleReply(const Decoded& decoded, Tick first)
{
    std::string where = " in a frame from the board at bit " + std::to_string(hooks_.bitAt(first));

    // ARP and echo replies
    for (auto entry = awaited_.begin(); entry != awaited_.end(); ++entry) {
        if (!entry->sent || !entry->matches(decoded))
            continue;
        std::vector<std::string> faults;
        entry->judge(decoded, faults);
        for (const std::string& text : faults)
            hooks_.fail(entry->what + ": " + text);
        awaited_.erase(entry);
        return;
    }

    if (decoded.type != kTypeIpv4 || decoded.protocol != kProtocolUdp ||
        decoded.destinationPort != host.port) {
        hooks_.fail("frame from the board answers nothing the host sent" + where);
        return;
    }
    if (decoded.sourcePort != kRegisterPort)
        hooks_.fail("register reply from port " + std::to_string(decoded.sourcePort) + where);
    if (decoded.destination != host.mac || decoded.ipDestination != host.ip)
        hooks_.fail("register reply to " + macText(decoded.destination) + " " +
                    ipText(decoded.ipDestination) + where);
    if (decoded.udpPayload.size() % 4 != 0) {
        hooks_.fail("register reply of " + std::to_string(decoded.udpPayload.size()) + " bytes" +
                    where);
        return;
    }
    std::vector<uint32_t> words;
    for (size_t at = 0; at < decoded.udpPayload.size(); at += 4)
        words.push_back(get32(decoded.udpPayload, at));
    Reply reply;
    std::string error;
    if (!parseReply(words, reply, error)) {
        hooks_.fail(error + where);
        return;
    }
    reply.from.mac = decoded.source;
    reply.from.ip = decoded.ipSource;
    reply.from.port = decoded.sourcePort;
    reply.first = first;

    Exchange* exchange = outstanding_.get();
    int wantedType = exchange && exchange->spec.type == 1 ? 9 : 8;
    if (!exchange || !exchange->onWire || reply.identifier != exchange->identifier ||
        reply.type != wantedType) {
        auto late = answeredBefore_.find(reply.identifier);
        if (late != answeredBefore_.end() && late->second > 0) {
            late->second--;
            hooks_.note("late copy of the reply to " + std::to_string(reply.identifier) +
                        " discarded");
            return;
        }
        hooks_.fail("reply to identifier " + std::to_string(reply.identifier) + ", type " +
                    std::to_string(reply.type) + ", which is not outstanding" + where);
        return;
    }
    if (exchange->spec.dropFirstReply && exchange->dropped.empty()) {
        exchange->dropped.push_back(reply);
        if (hooks_.verbose)
            hooks_.note("reply to " + std::to_string(reply.identifier) + " dropped by the host");
        return;
    }
    if (hooks_.verbose)
        hooks_.note("reply to " + std::to_string(reply.identifier) + " at bit " +
                    std::to_string(hooks_.bitAt(first)));
    exchange->reply = reply;
    exchange->answered = true;
    complete(now_);
}

void Host::complete(Tick now)
{
    std::unique_ptr<Exchange> finished = std::move(outstanding_);
    ExchangeDone done = std::move(outstandingDone_);
    Exchange& exchange = *finished;
    const Reply& reply = exchange.reply;

    if (exchange.answered) {
        bool executed = reply.type == 8 && reply.result == 0;
        if (reply.from.mac != board.mac || reply.from.ip != board.ip)
            hooks_.fail("reply to " + std::to_string(reply.identifier) + " comes from " +
                        macText(reply.from.mac) + " " + ipText(reply.from.ip) + ", the board is " +
                        macText(board.mac) + " " + ipText(board.ip));
        if (executed)
            next_ = reply.identifier + 1;
        if (executed && exchange.attempts == 1 && !exchange.accesses.empty())
            latency_[int(exchange.words.size())] = exchange.accesses.front().start -
                                                   exchange.sentLast;
        if (exchange.attempts > 1)
            answeredBefore_[exchange.identifier] += exchange.attempts - 1 -
                                                    int(exchange.dropped.size());

        // The accesses of the answered attempt are the words the reply lists,
        // in the request's order, and none for a stored or refused reply.
        bool fresh = executed && exchange.spec.outcome == kRequests &&
                     (exchange.attempts == 1 || exchange.spec.allowLoss);
        std::vector<Access> wanted;
        if (fresh) {
            size_t index = 0;
            for (const OperationResult& result : reply.results) {
                if (index >= exchange.spec.operations.size())
                    break;
                const Operation& operation = exchange.spec.operations[index++];
                int words = result.done + (result.code != 0 ? 1 : 0);
                for (int word = 0; word < words && word < operation.count; word++) {
                    Access access;
                    access.write = operation.write;
                    access.address = operation.address + uint32_t(word);
                    access.data = operation.write ? operation.data[size_t(word)] : 0;
                    wanted.push_back(access);
                }
            }
        }
        if (exchange.spec.raw.empty() || !executed) {
            bool same = wanted.size() == exchange.accesses.size();
            for (size_t index = 0; same && index < wanted.size(); index++) {
                const Access& seen = exchange.accesses[index];
                same = seen.write == wanted[index].write && seen.address == wanted[index].address &&
                       (!seen.write || seen.data == wanted[index].data);
            }
            if (!same)
                hooks_.fail("request " + std::to_string(exchange.identifier) + " (" +
                            exchange.spec.label + ") made " +
                            std::to_string(exchange.accesses.size()) + " bus accesses, " +
                            std::to_string(wanted.size()) + " expected from its reply, or " +
                            "they differ from its operations");
        }

        // out of sequence: status request, then the request again as LAST + 1
        if (reply.type == 8 && reply.result == 1 && exchange.spec.followSequence) {
            if (exchange.spec.outcome != kOutOfSequence)
                hooks_.fail("request " + std::to_string(exchange.identifier) + " (" +
                        exchange.spec.label + ") answered out of sequence, the board's LAST is " +
                        std::to_string(reply.last));
            RequestSpec again = exchange.spec;
            again.autoIdentifier = true;
            again.outcome = kRequests;
            requests_.emplace_front(again, done);
            RequestSpec status;
            status.type = 1;
            status.autoIdentifier = false;
            status.identifier = exchange.identifier;
            status.outcome = kStatusRequests;
            status.label = "status after out of sequence";
            requests_.emplace_front(status, [this](const Exchange& answer) {
                if (answer.answered)
                    next_ = answer.reply.stored ? answer.reply.last + 1 : next_;
            });
            return;
        }
        if (reply.type == 8 && reply.result == 2 && exchange.spec.outcome != kMalformed)
            hooks_.fail("request " + std::to_string(exchange.identifier) + " (" +
                        exchange.spec.label + ") answered as malformed");
    }
    (void)now;
    if (done)
        done(exchange);
}

// ============================================================================
// Echo and ARP
// ============================================================================

void Host::ping(const EchoSpec& spec)
{
    uint16_t identifier = uint16_t(0x5100 + seed_ % 256);
    uint16_t sequence = ++echoSequence_;
    Bytes data(size_t(spec.dataBytes));
    for (size_t index = 0; index < data.size(); index++)
        data[index] = uint8_t(sequence * 7 + index * 13);
    Bytes icmp = icmpMessage(8, 0, identifier, sequence, data);

    WireFrame frame;
    frame.bytes = concat({ethernetHeader(board.mac, host.mac, kTypeIpv4),
                          ipv4Packet(host.ip, board.ip, kProtocolIcmp, icmp)});
    if (frame.bytes.size() < 60)
        frame.bytes.resize(60, 0);
    frame.gap = spec.gap;
    frame.preamble = spec.preamble;
    frame.notBefore = spec.notBefore;
    frame.label = "echo " + std::to_string(sequence);

    expect(kRxFrames);
    expect(kIcmpReplies);
    expect(kTxFrames);
    Awaited entry;
    entry.what = "echo request " + std::to_string(sequence) + " of " +
                 std::to_string(spec.dataBytes) + " bytes";
    entry.matches = [identifier, sequence](const Decoded& reply) {
        return reply.protocol == kProtocolIcmp && reply.icmpIdentifier == identifier &&
               reply.icmpSequence == sequence;
    };
    Station requester = host;
    Station answerer = board;
    entry.judge = [requester, answerer, data](const Decoded& reply,
                                              std::vector<std::string>& faults) {
        if (reply.icmpType != 0 || reply.icmpCode != 0)
            faults.push_back("echo reply of type " + std::to_string(reply.icmpType) + " code " +
                             std::to_string(reply.icmpCode));
        if (reply.icmpData != data)
            faults.push_back("echo reply data differ from the request's, " +
                             std::to_string(reply.icmpData.size()) + " bytes");
        if (reply.destination != requester.mac || reply.ipDestination != requester.ip)
            faults.push_back("echo reply goes to " + macText(reply.destination) + " " +
                             ipText(reply.ipDestination));
        if (reply.source != answerer.mac || reply.ipSource != answerer.ip)
            faults.push_back("echo reply comes from " + macText(reply.source) + " " +
                             ipText(reply.ipSource));
    };
    await(std::move(entry), frame);
    port_.send(std::move(frame));
}

void Host::arp(uint32_t target, const Station* as)
{
    Station sender = as ? *as : host;
    WireFrame frame;
    frame.bytes = concat({ethernetHeader(kBroadcast, sender.mac, kTypeArp),
                          arpPacket(1, sender, MacAddress{}, target)});
    frame.bytes.resize(60, 0);
    frame.label = "ARP for " + ipText(target);

    expect(kRxFrames);
    expect(kArpReplies);
    expect(kTxFrames);
    Awaited entry;
    entry.what = "ARP request from " + ipText(sender.ip) + " for " + ipText(target);
    MacAddress senderMac = sender.mac;
    entry.matches = [senderMac](const Decoded& reply) {
        return reply.type == kTypeArp && reply.destination == senderMac;
    };
    Station answerer = board;
    entry.judge = [sender, answerer, target](const Decoded& reply,
                                             std::vector<std::string>& faults) {
        if (reply.arpOperation != 2)
            faults.push_back("ARP operation " + std::to_string(reply.arpOperation));
        if (reply.arpSender.mac != answerer.mac || reply.arpSender.ip != target ||
            reply.source != answerer.mac)
            faults.push_back("ARP reply names " + macText(reply.arpSender.mac) + " " +
                             ipText(reply.arpSender.ip) + " from " + macText(reply.source) +
                             ", the board is " + macText(answerer.mac) + " " + ipText(target));
        if (reply.arpTargetMac != sender.mac || reply.arpTargetIp != sender.ip)
            faults.push_back("ARP reply target " + macText(reply.arpTargetMac) + " " +
                             ipText(reply.arpTargetIp) + ", the requester is " +
                             macText(sender.mac) + " " + ipText(sender.ip));
    };
    await(std::move(entry), frame);
    port_.send(std::move(frame));
}

// The reply is awaited from the end of the request frame on.
void Host::await(Awaited entry, WireFrame& frame)
{
    entry.key = ++awaitedKeys_;
    int key = entry.key;
    awaited_.push_back(std::move(entry));
    frame.sent = [this, key](Tick, Tick last) {
        for (Awaited& item : awaited_)
            if (item.key == key) {
                item.sent = true;
                item.deadline = last + kEchoWindow;
            }
    };
}

void Host::sendFrame(WireFrame frame, const std::vector<int>& counters, Fate fate)
{
    for (int counter : counters)
        expect(counter, fate);
    port_.send(std::move(frame));
}

} // namespace eth
} // namespace tb
