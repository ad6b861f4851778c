// ============================================================================
// eth_scenario.cpp : Ethernet port, register protocol and its resets
// ============================================================================

#include "bench.h"

#include <algorithm>
#include <cstdio>

namespace tb {

using eth::Exchange;
using eth::Operation;
using eth::RequestSpec;

namespace {

// ============================================================================
// Helpers
// ============================================================================

Operation readOp(uint32_t address, int count = 1)
{
    Operation operation;
    operation.address = address;
    operation.count = count;
    return operation;
}

Operation writeOp(uint32_t address, const std::vector<uint32_t>& data)
{
    Operation operation;
    operation.write = true;
    operation.address = address;
    operation.count = int(data.size());
    operation.data = data;
    return operation;
}

std::string hex(uint64_t value, int digits = 8)
{
    return pf::hexWord(value, digits);
}

constexpr Tick kMicrosecond = 960000;

uint32_t inputLane(int lane)
{
    return reg::kRxLane + uint32_t(lane) * 0x1000;
}

uint32_t counterAddress(int counter)
{
    return eth::kCounterBase + uint32_t(counter);
}

// a pattern that differs in every word and every lane
std::vector<uint32_t> pattern(uint32_t seed, int words)
{
    std::vector<uint32_t> data(static_cast<size_t>(words));
    uint32_t state = seed * 2654435761u + 1;
    for (uint32_t& word : data) {
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        word = state;
    }
    return data;
}

// MDIO register fields, interface section 5.4
uint32_t mdioWrite(int phy, int reg, uint16_t data)
{
    return 1u << 30 | uint32_t(phy) << 21 | uint32_t(reg) << 16 | data;
}

uint32_t mdioRead(int phy, int reg)
{
    return 2u << 30 | uint32_t(phy) << 21 | uint32_t(reg) << 16;
}

// ============================================================================
// Steps
// ============================================================================

// Steps run one after the other. A step starts its exchanges and the next
// step waits until the host has no request, queued frame or awaited reply
// left, and until its own condition holds. The harness's own requests wait
// while a step runs, so that they cannot come between the identifiers or
// times of one step.
class Script {
public:
    void add(const std::string& label, std::function<void()> step,
             std::function<bool()> ready = nullptr)
    {
        steps_.push_back({label, std::move(step), std::move(ready)});
    }

    void poll(Bench& bench)
    {
        while (index_ < steps_.size()) {
            if (started_) {
                if (!bench.host().idle())
                    return;
                // the harness may send its own request before the next step
                started_ = false;
                bench.holdBatches(false);
                index_++;
                return;
            }
            const Step& step = steps_[index_];
            if (step.ready && !step.ready())
                return;
            if (!bench.host().idle())
                return;
            started_ = true;
            bench.holdBatches(true);
            step.action();
            return;
        }
    }

    bool finished() const { return index_ >= steps_.size(); }
    std::string current() const { return finished() ? "none" : steps_[index_].label; }

private:
    struct Step {
        std::string label;
        std::function<void()> action;
        std::function<bool()> ready;
    };
    std::vector<Step> steps_;
    size_t index_ = 0;
    bool started_ = false;
};

class EthernetScenario : public Scenario {
public:
    explicit EthernetScenario(const char* name) : name_(name) {}

    const char* name() const override { return name_; }
    bool done(Bench& bench) const override { (void)bench; return script_.finished(); }
    bool longInput() const override { return true; }
    // before the long steps, which would hold the reads past the file's end
    int64_t laneReadEvent(int events) const override { (void)events; return 12; }
    void control(Bench& bench) override
    {
        if (bench.started())
            script_.poll(bench);
    }
    void judge(Bench& bench) override
    {
        if (!script_.finished())
            bench.fail(std::string(name_) + ": stopped in step '" + script_.current() + "'");
    }

protected:
    void failure(Bench& bench, const std::string& text) const
    {
        bench.fail(std::string(name_) + ": " + text);
    }

    // a request of the scenario, with its check on the answer
    void send(Bench& bench, RequestSpec spec, std::function<void(const Exchange&)> check)
    {
        bench.host().request(std::move(spec), std::move(check));
    }

    RequestSpec spec(const std::string& label, std::vector<Operation> operations) const
    {
        RequestSpec result;
        result.label = label;
        result.operations = std::move(operations);
        return result;
    }

    // the answer codes and read data of an executed request
    bool executed(Bench& bench, const Exchange& exchange, const std::vector<int>& codes) const
    {
        const eth::Reply& reply = exchange.reply;
        std::string what = exchange.spec.label + ": ";
        if (!exchange.answered) {
            failure(bench, what + "no reply");
            return false;
        }
        if (reply.type != 8 || reply.result != 0) {
            failure(bench, what + "reply type " + std::to_string(reply.type) + " result " +
                               std::to_string(reply.result) + ", expected executed");
            return false;
        }
        bool good = reply.results.size() == codes.size();
        if (!good)
            failure(bench, what + std::to_string(reply.results.size()) + " results, expected " +
                               std::to_string(codes.size()));
        for (size_t index = 0; good && index < codes.size(); index++) {
            const eth::OperationResult& result = reply.results[index];
            const Operation& operation = exchange.spec.operations[index];
            int done = codes[index] == 0 ? operation.count : result.done;
            if (result.code != codes[index] || result.done != done ||
                result.opcode != (operation.write ? 2 : 1)) {
                failure(bench, what + "operation " + std::to_string(index) + " answered code " +
                                   std::to_string(result.code) + " after " +
                                   std::to_string(result.done) + " words, expected code " +
                                   std::to_string(codes[index]));
                good = false;
            }
        }
        return good;
    }

    uint32_t word(const Exchange& exchange, size_t operation, size_t index = 0) const
    {
        const eth::Reply& reply = exchange.reply;
        if (operation >= reply.results.size() || index >= reply.results[operation].data.size())
            return 0xDEADDEAD;
        return reply.results[operation].data[index];
    }

    void expectWord(Bench& bench, const Exchange& exchange, size_t operation, size_t index,
                    uint32_t wanted, const std::string& what) const
    {
        uint32_t value = word(exchange, operation, index);
        if (value != wanted)
            failure(bench, what + " reads " + hex(value) + ", expected " + hex(wanted));
    }

    // after an event has started, so the lanes carry traffic
    std::function<bool()> afterEvent(Bench& bench, int64_t event) const
    {
        return [&bench, event]() {
            return bench.started() && bench.bitNow() >= bench.inputStartBit(event);
        };
    }

    const char* name_;
    Script script_;
};

// ============================================================================
// ARP and echo
// ============================================================================

class ArpEchoScenario : public EthernetScenario {
public:
    ArpEchoScenario() : EthernetScenario("eth_arp_ping") {}

    void start(Bench& bench) override
    {
        eth::Host& host = bench.host();
        script_.add("ARP", [&host]() {
            host.arp(host.board.ip);
            eth::Station other;
            other.mac = {0x02, 0x00, 0x5E, 0x10, 0x00, 0x02};
            other.ip = 0xC0A80102;
            host.arp(host.board.ip, &other);

            // an ARP request for another address and an ARP reply go unanswered
            eth::WireFrame wrong;
            wrong.bytes = eth::concat({eth::ethernetHeader(eth::kBroadcast, host.host.mac,
                                                           eth::kTypeArp),
                                       eth::arpPacket(1, host.host, eth::MacAddress{},
                                                      0xC0A80163)});
            wrong.bytes.resize(60, 0);
            host.sendFrame(wrong, {eth::kRxFrames, eth::kRxProtocolDrops});
            eth::WireFrame answer;
            answer.bytes = eth::concat({eth::ethernetHeader(host.board.mac, host.host.mac,
                                                            eth::kTypeArp),
                                        eth::arpPacket(2, host.host, host.board.mac,
                                                       host.board.ip)});
            answer.bytes.resize(60, 0);
            host.sendFrame(answer, {eth::kRxFrames, eth::kRxProtocolDrops});
        }, afterEvent(bench, 4));

        script_.add("echo of 56, 0, 31 and 1472 bytes", [&host]() {
            for (int bytes : {56, 0, 31, 1472}) {
                eth::EchoSpec echo;
                echo.dataBytes = bytes;
                host.ping(echo);
            }
        });

        // ARP and echo requests at the minimum gap are each answered
        script_.add("back to back", [&host]() {
            host.arp(host.board.ip);
            for (int bytes : {18, 100, 1472, 0}) {
                eth::EchoSpec echo;
                echo.dataBytes = bytes;
                host.ping(echo);
            }
        });

        script_.add("counters", [&host]() { host.checkCounters("after ARP and echo"); });
    }
};

// ============================================================================
// Register access
// ============================================================================

class RegisterScenario : public EthernetScenario {
public:
    RegisterScenario() : EthernetScenario("eth_registers") {}

    void start(Bench& bench) override
    {
        eth::Host& host = bench.host();

        // write and read back, then the fixed registers in one request
        script_.add("multi-operation", [this, &bench]() {
            RequestSpec request = spec("identity registers",
                {writeOp(reg::kScratch, {0xA5A50F0F}), readOp(reg::kScratch),
                 readOp(reg::kId, 4), readOp(reg::kUdpPort), readOp(reg::kMacHigh, 3),
                 readOp(reg::kEthStatus)});
            send(bench, request, [this, &bench](const Exchange& exchange) {
                if (!executed(bench, exchange, {0, 0, 0, 0, 0, 0}))
                    return;
                uint32_t grade = bench.grade().number == 7 ? 0x005A6407 : 0x006C7808;
                expectWord(bench, exchange, 1, 0, 0xA5A50F0F, "SCRATCH");
                expectWord(bench, exchange, 2, 0, 0x50464352, "ID");
                expectWord(bench, exchange, 2, 1, 0x00010000, "VERSION");
                expectWord(bench, exchange, 2, 2, grade, "GRADE");
                expectWord(bench, exchange, 3, 0, eth::kRegisterPort, "UDP_PORT");
                expectWord(bench, exchange, 4, 0, 0x0250, "MAC_HIGH");
                expectWord(bench, exchange, 4, 1, 0x46000010, "MAC_LOW");
                expectWord(bench, exchange, 4, 2, 0xC0A80110, "IP_ADDRESS");
                uint32_t status = word(exchange, 5);
                if ((status & 0xF) != 0x7)
                    failure(bench, "ETH_STATUS reads " + hex(status) + ", expected receive " +
                                   "clock present, MAC built, phy_reset_n high, receive domain " +
                                   "out of reset");
            });
        }, afterEvent(bench, 3));

        // 256-word block write and read-back of a playback memory
        block_ = pattern(31, eth::kMaximumCount);
        script_.add("block write and read", [this, &bench]() {
            uint32_t memory = inputLane(3) + reg::kPlaybackMemory;
            send(bench, spec("block write", {writeOp(memory, block_)}),
                 [this, &bench](const Exchange& exchange) { executed(bench, exchange, {0}); });
            send(bench, spec("block read", {readOp(memory, eth::kMaximumCount)}),
                 [this, &bench](const Exchange& exchange) {
                     if (!executed(bench, exchange, {0}))
                         return;
                     int wrong = 0;
                     for (int index = 0; index < eth::kMaximumCount; index++)
                         wrong += word(exchange, 0, size_t(index)) != block_[size_t(index)];
                     if (wrong)
                         failure(bench, "block read-back differs in " + std::to_string(wrong) +
                                            " of 256 words");
                 });
        });

        // Execution stops at the first failing word, and later operations
        // are neither run nor listed.
        script_.add("failing operation", [this, &bench]() {
            send(bench, spec("stops at a hole",
                             {writeOp(reg::kScratch, {0x11110001}), readOp(0x00000200),
                              writeOp(reg::kScratch, {0x11110002})}),
                 [this, &bench](const Exchange& exchange) {
                     executed(bench, exchange, {0, eth::kCodeAddress});
                 });
            send(bench, spec("read-only write", {writeOp(reg::kId, {0}), readOp(reg::kScratch)}),
                 [this, &bench](const Exchange& exchange) {
                     executed(bench, exchange, {eth::kCodeAccess});
                 });
            send(bench, spec("scratch after the failures", {readOp(reg::kScratch)}),
                 [this, &bench](const Exchange& exchange) {
                     if (executed(bench, exchange, {0}))
                         expectWord(bench, exchange, 0, 0, 0x11110001, "SCRATCH");
                 });
        });

        // malformed kinds, answered with nothing executed or stored
        script_.add("malformed", [this, &bench, &host]() {
            uint32_t header = eth::kMagic << 16 | 1u << 12;
            std::vector<std::pair<std::string, std::vector<uint32_t>>> requests = {
                {"count 0", {header | 1, 0, 1u << 28 | 0, reg::kScratch}},
                {"no operations", {header, 0, 1u << 28 | 1, reg::kScratch}},
                {"status request of three words", {header | 1u << 8, 0, 0}},
                {"count 257", {header | 1, 0, 1u << 28 | 257, reg::kScratch}},
                {"opcode 3", {header | 1, 0, 3u << 28 | 1, reg::kScratch}},
                {"magic", {0x5047u << 16 | 1u << 12 | 1, 0, 1u << 28 | 1, reg::kScratch}},
                {"version", {eth::kMagic << 16 | 2u << 12 | 1, 0, 1u << 28 | 1, reg::kScratch}},
                {"type 2", {header | 2u << 8 | 1, 0, 1u << 28 | 1, reg::kScratch}},
                {"short datagram", {header | 2, 0, 1u << 28 | 1, reg::kScratch}},
                {"long datagram", {header | 1, 0, 1u << 28 | 1, reg::kScratch, 0}},
                {"write without its data", {header | 1, 0, 2u << 28 | 2, reg::kScratch, 5}},
                {"reply beyond 368 words", {header | 2, 0, 1u << 28 | 256, inputLane(3) + 0x400,
                                            1u << 28 | 256, inputLane(3) + 0x400}},
            };
            for (auto& [label, words] : requests) {
                RequestSpec request;
                request.raw = words;
                request.raw[1] = host.nextIdentifier();
                request.outcome = eth::kMalformed;
                request.label = "malformed, " + label;
                send(bench, request, [this, &bench, label](const Exchange& exchange) {
                    const eth::Reply& reply = exchange.reply;
                    if (!exchange.answered || reply.type != 8 || reply.result != 2 ||
                        reply.identifier != exchange.identifier)
                        failure(bench, "malformed request (" + label + ") answered type " +
                                           std::to_string(reply.type) + " result " +
                                           std::to_string(reply.result));
                    if (!exchange.accesses.empty())
                        failure(bench, "malformed request (" + label + ") made " +
                                           std::to_string(exchange.accesses.size()) +
                                           " bus accesses");
                });
            }
            send(bench, spec("scratch after the malformed requests", {readOp(reg::kScratch)}),
                 [this, &bench](const Exchange& exchange) {
                     if (executed(bench, exchange, {0}))
                         expectWord(bench, exchange, 0, 0, 0x11110001, "SCRATCH");
                 });
        });

        // A new IP or MAC address takes effect after the reply to its request.
        script_.add("IP address change", [this, &bench, &host]() {
            send(bench, spec("IP address write", {writeOp(reg::kIpAddress, {kNewIp})}),
                 [this, &bench, &host](const Exchange& exchange) {
                     if (executed(bench, exchange, {0}))
                         host.board.ip = kNewIp;
                 });
        });
        script_.add("old IP address", [this, &bench, &host]() {
            eth::WireFrame old = echoTo(host, host.board.mac, host.boardIpDefault);
            host.sendFrame(old, {eth::kRxFrames, eth::kRxIpAddressDrops});
            host.arp(kNewIp);
            eth::EchoSpec echo;
            host.ping(echo);
            send(bench, spec("MAC address write", {writeOp(reg::kMacLow, {kNewMacLow})}),
                 [this, &bench, &host](const Exchange& exchange) {
                     if (executed(bench, exchange, {0}))
                         host.board.mac[5] = uint8_t(kNewMacLow);
                 });
        });
        script_.add("old MAC address", [this, &bench, &host]() {
            eth::WireFrame old = echoTo(host, host.boardMacDefault, host.board.ip);
            host.sendFrame(old, {eth::kRxFrames, eth::kRxAddressDrops});
            host.arp(kNewIp);
            send(bench, spec("addresses back", {writeOp(reg::kMacHigh, {0x0250, 0x46000010,
                                                                         0xC0A80110}),
                                                  readOp(reg::kMacHigh, 3)}),
                 [this, &bench, &host](const Exchange& exchange) {
                     if (!executed(bench, exchange, {0, 0}))
                         return;
                     expectWord(bench, exchange, 1, 1, 0x46000010, "MAC_LOW");
                     host.board.mac = host.boardMacDefault;
                     host.board.ip = host.boardIpDefault;
                 });
        });
        script_.add("addresses restored", [&host]() {
            host.arp(host.board.ip);
            eth::EchoSpec echo;
            host.ping(echo);
        });

        // MDIO write, BUSY while it runs, then a read of what was written
        script_.add("MDIO write", [this, &bench]() {
            transactions_ = bench.phy().transactions.size();
            send(bench, spec("MDIO write", {writeOp(reg::kMdio, {mdioWrite(1, 4, 0x01E1)}),
                                            readOp(reg::kMdio),
                                            writeOp(reg::kMdio, {mdioWrite(1, 9, 0x0300)})}),
                 [this, &bench](const Exchange& exchange) {
                     if (!executed(bench, exchange, {0, 0, eth::kCodeBusy}))
                         return;
                     if (!(word(exchange, 1) >> 31))
                         failure(bench, "MDIO reads " + hex(word(exchange, 1)) + " right after " +
                                            "a write, busy is clear");
                     pollMdio(bench, "MDIO write");
                 });
        });
        script_.add("MDIO read", [this, &bench]() {
            send(bench, spec("MDIO read", {writeOp(reg::kMdio, {mdioRead(1, 4)}),
                                           writeOp(reg::kMdio, {mdioWrite(1, 9, 0x0300)})}),
                 [this, &bench](const Exchange& exchange) {
                     executed(bench, exchange, {0, eth::kCodeBusy});
                     pollMdio(bench, "MDIO read", 0x01E1);
                 });
        });
        script_.add("MDIO operation 11", [this, &bench]() {
            send(bench, spec("MDIO operation 11", {writeOp(reg::kMdio, {3u << 30})}),
                 [this, &bench](const Exchange& exchange) {
                     executed(bench, exchange, {eth::kCodeAccess});
                 });
        });
        script_.add("MDIO transactions", [this, &bench]() {
            const std::vector<eth::MdioTransaction>& list = bench.phy().transactions;
            if (list.size() != transactions_ + 2) {
                failure(bench, "the PHY saw " + std::to_string(list.size() - transactions_) +
                                   " MDIO transactions, expected 2");
                return;
            }
            const eth::MdioTransaction& write = list[transactions_];
            const eth::MdioTransaction& read = list[transactions_ + 1];
            if (write.operation != 1 || write.phy != 1 || write.reg != 4 || write.data != 0x01E1)
                failure(bench, "MDIO write reached the PHY as operation " +
                                   std::to_string(write.operation) + ", PHY " +
                                   std::to_string(write.phy) + ", register " +
                                   std::to_string(write.reg) + ", data " + hex(write.data, 4));
            if (read.operation != 2 || read.phy != 1 || read.reg != 4 || !read.answered)
                failure(bench, "MDIO read reached the PHY as operation " +
                                   std::to_string(read.operation) + ", register " +
                                   std::to_string(read.reg));
            // mdc is the control clock divided by 50, with a 32-bit preamble
            for (const eth::MdioTransaction* item : {&write, &read}) {
                double cycles = item->mdcPeriodTicks / double(bench.controlPeriod());
                if (cycles < 49.5 || cycles > 50.5 || item->preambleBits < 32)
                    failure(bench, "MDIO transaction with an mdc period of " +
                                       std::to_string(cycles) + " control cycles and a " +
                                       "preamble of " + std::to_string(item->preambleBits) +
                                       " bits");
            }
        });

        // PHY_RESET holds phy_reset_n low and the PHY loses its registers
        script_.add("PHY reset", [this, &bench]() {
            send(bench, spec("PHY reset", {writeOp(reg::kControl, {0x80}), readOp(reg::kControl),
                                           readOp(reg::kEthStatus), writeOp(reg::kControl, {0}),
                                           readOp(reg::kEthStatus)}),
                 [this, &bench](const Exchange& exchange) {
                     if (!executed(bench, exchange, {0, 0, 0, 0, 0}))
                         return;
                     expectWord(bench, exchange, 1, 0, 0x80, "CONTROL with PHY_RESET");
                     if (word(exchange, 2) & 4)
                         failure(bench, "ETH_STATUS shows phy_reset_n high while PHY_RESET " +
                                            std::string("is set"));
                     if (!(word(exchange, 4) & 4))
                         failure(bench, "ETH_STATUS shows phy_reset_n low after PHY_RESET " +
                                            std::string("is cleared"));
                     send(bench, spec("MDIO read after the PHY reset",
                                      {writeOp(reg::kMdio, {mdioRead(1, 4)})}),
                          [this, &bench](const Exchange& answer) {
                              executed(bench, answer, {0});
                              pollMdio(bench, "MDIO read after the PHY reset",
                                       eth::MdioPhy::resetValues()[4]);
                          });
                 });
        });

        // A clear sweeps every counter, and reads wait for the sweep.
        script_.add("counter clear", [this, &bench, &host]() {
            send(bench, spec("counter clear", {writeOp(reg::kControl, {0x100}),
                                               readOp(eth::kCounterBase, eth::kCounters),
                                               readOp(reg::kControl)}),
                 [this, &bench, &host](const Exchange& exchange) {
                     host.clearMirror();
                     host.expect(eth::kTxFrames);
                     host.expect(eth::kRxFrames, eth::Fate::Maybe);
                     host.expect(eth::kRequests, eth::Fate::Maybe);
                     if (!executed(bench, exchange, {0, 0, 0}))
                         return;
                     for (int counter = 0; counter < eth::kCounters; counter++) {
                         uint32_t value = word(exchange, 1, size_t(counter));
                         bool own = counter == eth::kRxFrames || counter == eth::kRequests;
                         if (value > (own ? 1u : 0u))
                             failure(bench, std::string(eth::counterName(counter)) + " is " +
                                                std::to_string(value) + " right after a clear");
                     }
                     expectWord(bench, exchange, 2, 0, 0, "CONTROL after the clear");
                 });
        });
        script_.add("counters", [&host]() { host.checkCounters("after the register tests"); });
    }

private:
    static constexpr uint32_t kNewIp = 0xC0A8014D;
    static constexpr uint32_t kNewMacLow = 0x46000011;

    static eth::WireFrame echoTo(eth::Host& host, const eth::MacAddress& mac, uint32_t ip)
    {
        eth::WireFrame frame;
        frame.bytes = eth::concat({eth::ethernetHeader(mac, host.host.mac, eth::kTypeIpv4),
                                   eth::ipv4Packet(host.host.ip, ip, eth::kProtocolIcmp,
                                                   eth::icmpMessage(8, 0, 1, 1, eth::Bytes(40)))});
        return frame;
    }

    // MDIO is read until busy clears, and then must hold valid read data
    void pollMdio(Bench& bench, const std::string& what, int wanted = -1)
    {
        send(bench, spec(what + " poll", {readOp(reg::kMdio)}),
             [this, &bench, what, wanted](const Exchange& exchange) {
                 if (!executed(bench, exchange, {0}))
                     return;
                 uint32_t value = word(exchange, 0);
                 if (value >> 31) {
                     if (++polls_ > 200)
                         failure(bench, what + " stays busy");
                     else
                         pollMdio(bench, what, wanted);
                     return;
                 }
                 polls_ = 0;
                 if (wanted >= 0 && (!(value >> 30 & 1) || (value & 0xFFFF) != uint32_t(wanted)))
                     failure(bench, what + " gives MDIO " + hex(value) + ", expected valid " +
                                        "data " + hex(uint32_t(wanted), 4));
             });
    }

    std::vector<uint32_t> block_;
    size_t transactions_ = 0;
    int polls_ = 0;
};

// ============================================================================
// Request identifiers
// ============================================================================

class IdentifierScenario : public EthernetScenario {
public:
    IdentifierScenario() : EthernetScenario("eth_identifiers") {}

    void start(Bench& bench) override
    {
        eth::Host& host = bench.host();

        // The host starts near 2^32, so its first requests have wrapped. The
        // copies, refusals and the status request follow in the same step,
        // so that no request of the harness moves LAST between them.
        script_.add("request, copies and refusals", [this, &bench, &host]() {
            first_ = host.nextIdentifier();
            if (first_ > 64)
                failure(bench, "the identifier is " + std::to_string(first_) + ", the start-up " +
                                   "requests did not wrap it");
            RequestSpec request = spec("first", {writeOp(reg::kScratch, {0x1D000001}),
                                                 readOp(reg::kScratch)});
            send(bench, request, [this, &bench](const Exchange& exchange) {
                if (executed(bench, exchange, {0, 0}))
                    stored_ = exchange.reply.words;
            });

            // a copy of LAST, even with other content, gets the stored reply
            for (uint32_t value : {0x1D000001u, 0x0BAD0BADu}) {
                RequestSpec copy = spec("duplicate", {writeOp(reg::kScratch, {value}),
                                                      readOp(reg::kScratch)});
                copy.autoIdentifier = false;
                copy.identifier = first_;
                copy.outcome = eth::kDuplicates;
                send(bench, copy, [this, &bench](const Exchange& exchange) {
                    if (!exchange.answered || exchange.reply.words != stored_)
                        failure(bench, "a duplicate of " + std::to_string(first_) + " did not " +
                                           "get the stored reply");
                });
            }

            // older and later identifiers are refused with LAST and the stored flag
            for (uint32_t identifier : {first_ - 1, first_ - 2, first_ + 2, first_ + 0x80000000u}) {
                RequestSpec refused = spec("out of sequence", {writeOp(reg::kScratch,
                                                                       {0x0BAD0001})});
                refused.autoIdentifier = false;
                refused.identifier = identifier;
                refused.outcome = eth::kOutOfSequence;
                refused.followSequence = false;
                send(bench, refused, [this, &bench, identifier](const Exchange& exchange) {
                    const eth::Reply& reply = exchange.reply;
                    if (!exchange.answered || reply.type != 8 || reply.result != 1 ||
                        reply.last != first_ || !reply.stored || reply.identifier != identifier)
                        failure(bench, "request " + std::to_string(identifier) + " with LAST " +
                                           std::to_string(first_) + " answered type " +
                                           std::to_string(reply.type) + " result " +
                                           std::to_string(reply.result) + " LAST " +
                                           std::to_string(reply.last));
                });
            }

            RequestSpec status;
            status.type = 1;
            status.autoIdentifier = false;
            status.identifier = 0x600DF00D;
            status.outcome = eth::kStatusRequests;
            status.label = "status request";
            send(bench, status, [this, &bench](const Exchange& exchange) {
                const eth::Reply& reply = exchange.reply;
                if (!exchange.answered || reply.type != 9 || reply.result != 0 ||
                    reply.identifier != 0x600DF00D || reply.last != first_ || !reply.stored)
                    failure(bench, "status request answered type " + std::to_string(reply.type) +
                                       " result " + std::to_string(reply.result) + " LAST " +
                                       std::to_string(reply.last) + " stored " +
                                       std::to_string(reply.stored));
            });
            send(bench, spec("scratch after the refusals", {readOp(reg::kScratch)}),
                 [this, &bench](const Exchange& exchange) {
                     if (executed(bench, exchange, {0}))
                         expectWord(bench, exchange, 0, 0, 0x1D000001, "SCRATCH");
                 });
        }, afterEvent(bench, 3));

        // The host loses the reply, resends, and gets the stored reply while
        // the board executes nothing.
        script_.add("lost reply", [this, &bench, &host]() {
            lost_ = host.nextIdentifier();
            RequestSpec request = spec("lost reply", {writeOp(reg::kScratch, {0x1D000002}),
                                                      readOp(reg::kScratch)});
            request.dropFirstReply = true;
            send(bench, request, [this, &bench](const Exchange& exchange) {
                if (!executed(bench, exchange, {0, 0}))
                    return;
                if (exchange.attempts != 2 || exchange.dropped.size() != 1 ||
                    exchange.dropped[0].words != exchange.reply.words)
                    failure(bench, "the resent request did not get the reply the host lost");
                if (exchange.accessCount != 2 || !exchange.accesses.empty())
                    failure(bench, "the request and its resend made " +
                                       std::to_string(exchange.accessCount) + " bus accesses, " +
                                       "the resend " + std::to_string(exchange.accesses.size()) +
                                       ", expected 2 and none");
            });
        });

        // a host that lost count asks for the status and goes on from LAST + 1
        script_.add("stale host", [this, &bench, &host]() {
            host.setNextIdentifier(7);
            RequestSpec request = spec("stale identifier", {readOp(reg::kScratch)});
            request.outcome = eth::kOutOfSequence;
            send(bench, request, [this, &bench](const Exchange& exchange) {
                if (executed(bench, exchange, {0}))
                    expectWord(bench, exchange, 0, 0, 0x1D000002, "SCRATCH");
                if (exchange.identifier != lost_ + 1)
                    failure(bench, "the host went on with " + std::to_string(exchange.identifier) +
                                       ", expected " + std::to_string(lost_ + 1));
            });
        });

        // a malformed request is not stored and does not move LAST
        script_.add("malformed is not stored", [this, &bench, &host]() {
            uint32_t next = host.nextIdentifier();
            RequestSpec malformed;
            malformed.raw = {eth::kMagic << 16 | 1u << 12 | 1, next, 1u << 28, reg::kScratch};
            malformed.outcome = eth::kMalformed;
            malformed.label = "malformed with LAST + 1";
            send(bench, malformed, [this, &bench](const Exchange& exchange) {
                if (!exchange.answered || exchange.reply.result != 2)
                    failure(bench, "a request with count 0 was not answered as malformed");
            });
            RequestSpec status;
            status.type = 1;
            status.autoIdentifier = false;
            status.identifier = next;
            status.outcome = eth::kStatusRequests;
            status.label = "status after malformed";
            send(bench, status, [this, &bench, next](const Exchange& exchange) {
                if (!exchange.answered || exchange.reply.last != next - 1)
                    failure(bench, "LAST is " + std::to_string(exchange.reply.last) + " after " +
                                       "a malformed request, expected " +
                                       std::to_string(next - 1));
            });
            send(bench, spec("valid with the same identifier", {readOp(reg::kScratch)}),
                 [this, &bench](const Exchange& exchange) { executed(bench, exchange, {0}); });
        });
        script_.add("counters", [&host]() { host.checkCounters("after the identifier cases"); });
    }

private:
    uint32_t first_ = 0;
    uint32_t lost_ = 0;
    std::vector<uint32_t> stored_;
};

// ============================================================================
// Frames the board drops
// ============================================================================

class BadFrameScenario : public EthernetScenario {
public:
    BadFrameScenario() : EthernetScenario("eth_bad_frames") {}

    void start(Bench& bench) override
    {
        eth::Host& host = bench.host();
        const eth::Station& me = host.host;
        eth::MacAddress board = host.board.mac;
        uint32_t ip = host.board.ip;
        auto echo = [me](const eth::MacAddress& mac, uint32_t address, const eth::IpFields& fields,
                         int type, bool badChecksum, int bytes) {
            eth::WireFrame frame;
            frame.bytes = eth::concat({eth::ethernetHeader(mac, me.mac, eth::kTypeIpv4),
                                       eth::ipv4Packet(me.ip, address, eth::kProtocolIcmp,
                                                       eth::icmpMessage(type, 0, 9, 9,
                                                                        eth::Bytes(size_t(bytes), 0x3C),
                                                                        badChecksum),
                                                       fields)});
            if (frame.bytes.size() < 60)
                frame.bytes.resize(60, 0);
            return frame;
        };
        eth::IpFields plain;
        std::vector<uint32_t> request = eth::requestWords(0, 0, {readOp(reg::kScratch)});
        eth::Bytes payload;
        for (uint32_t value : request)
            eth::put32(payload, value);
        auto udp = [me, board, ip, payload](uint16_t port, int lengthDelta) {
            eth::WireFrame frame;
            frame.bytes = eth::concat({eth::ethernetHeader(board, me.mac, eth::kTypeIpv4),
                                       eth::ipv4Packet(me.ip, ip, eth::kProtocolUdp,
                                                       eth::udpDatagram(me.port, port, payload,
                                                                        lengthDelta))});
            frame.bytes.resize(std::max<size_t>(frame.bytes.size(), 60), 0);
            return frame;
        };

        std::vector<Case> cases;
        auto add = [&cases](const std::string& label, eth::WireFrame frame,
                            std::vector<int> counters) {
            frame.label = label;
            cases.push_back({label, std::move(frame), std::move(counters)});
        };
        using eth::kRxFrames;

        // MAC checks, in their order
        eth::WireFrame badFcs = echo(board, ip, plain, 8, false, 56);
        badFcs.badFcs = true;
        add("bad FCS", badFcs, {eth::kRxFcsErrors});
        eth::WireFrame errored = echo(board, ip, plain, 8, false, 56);
        errored.errorByte = 30;
        add("RX_ER", errored, {eth::kRxPhyErrors});
        eth::WireFrame noStart = echo(board, ip, plain, 8, false, 56);
        noStart.startByte = false;
        add("no start byte", noStart, {eth::kRxPhyErrors});
        eth::WireFrame runt = echo(board, ip, plain, 8, false, 56);
        runt.bytes.resize(59);
        add("runt of 63 bytes", runt, {eth::kRxRunts});
        eth::WireFrame badRunt = runt;
        badRunt.badFcs = true;
        add("runt with a bad FCS", badRunt, {eth::kRxRunts});
        eth::WireFrame oversize = echo(board, ip, plain, 8, false, 1473);
        add("oversize of 1519 bytes", oversize, {eth::kRxOversize});

        // protocol engine checks
        eth::MacAddress other = board;
        other[5] ^= 0x40;
        add("other MAC address", echo(other, ip, plain, 8, false, 56),
            {kRxFrames, eth::kRxAddressDrops});
        add("broadcast echo", echo(eth::kBroadcast, ip, plain, 8, false, 56),
            {kRxFrames, eth::kRxAddressDrops});
        eth::WireFrame ipv6 = echo(board, ip, plain, 8, false, 56);
        ipv6.bytes[12] = 0x86;
        ipv6.bytes[13] = 0xDD;
        add("EtherType 86DD", ipv6, {kRxFrames, eth::kRxProtocolDrops});
        eth::IpFields fields = plain;
        fields.badChecksum = true;
        add("IP header checksum", echo(board, ip, fields, 8, false, 56),
            {kRxFrames, eth::kRxIpErrors});
        fields = plain;
        fields.version = 6;
        add("IP version 6", echo(board, ip, fields, 8, false, 56), {kRxFrames, eth::kRxIpErrors});
        fields = plain;
        fields.headerWords = 6;
        add("IP header of 6 words", echo(board, ip, fields, 8, false, 56),
            {kRxFrames, eth::kRxIpErrors});
        fields = plain;
        fields.totalLengthDelta = 200;
        add("IP length beyond the frame", echo(board, ip, fields, 8, false, 56),
            {kRxFrames, eth::kRxIpErrors});
        fields = plain;
        fields.totalLengthDelta = -(20 + 8 + 56) + 24;
        add("IP length below 28", echo(board, ip, fields, 8, false, 56),
            {kRxFrames, eth::kRxIpErrors});
        fields = plain;
        fields.flags = 0x2000;
        add("more fragments", echo(board, ip, fields, 8, false, 56), {kRxFrames, eth::kRxIpErrors});
        fields = plain;
        fields.flags = 0x0010;
        add("fragment offset", echo(board, ip, fields, 8, false, 56),
            {kRxFrames, eth::kRxIpErrors});
        add("other IP address", echo(board, ip + 1, plain, 8, false, 56),
            {kRxFrames, eth::kRxIpAddressDrops});
        eth::WireFrame tcp = echo(board, ip, plain, 8, false, 56);
        tcp.bytes[14 + 9] = 6;
        tcp.bytes[14 + 10] = tcp.bytes[14 + 11] = 0;
        uint16_t sum = eth::internetChecksum(tcp.bytes.data() + 14, 20);
        tcp.bytes[14 + 10] = uint8_t(sum >> 8);
        tcp.bytes[14 + 11] = uint8_t(sum);
        add("IP protocol 6", tcp, {kRxFrames, eth::kRxProtocolDrops});
        add("ICMP checksum", echo(board, ip, plain, 8, true, 56), {kRxFrames, eth::kRxIpErrors});
        add("ICMP type 13", echo(board, ip, plain, 13, false, 56),
            {kRxFrames, eth::kRxProtocolDrops});
        add("UDP length", udp(eth::kRegisterPort, 4), {kRxFrames, eth::kRxIpErrors});
        add("UDP port 50002", udp(eth::kRegisterPort + 1, 0), {kRxFrames, eth::kRxPortDrops});

        for (Case& item : cases) {
            script_.add(item.label, [&host, item]() {
                host.sendFrame(item.frame, item.counters);
                host.checkCounters("after a frame with " + item.label);
            }, afterEvent(bench, 3));
        }

        // one preamble byte is enough, the largest frame passes, padding
        // after the IP packet is ignored
        script_.add("preamble, size and padding limits", [this, &bench, &host]() {
            eth::EchoSpec largest;
            largest.dataBytes = 1472;
            host.ping(largest);
            eth::EchoSpec shortPreamble;
            shortPreamble.preamble = 1;
            host.ping(shortPreamble);
            RequestSpec padded = spec("padded request", {readOp(reg::kScratch)});
            padded.padding = 40;
            send(bench, padded, [this, &bench](const Exchange& exchange) {
                executed(bench, exchange, {0});
            });
        });

        // While a long request runs, two of three frames of the largest size
        // wait in the FIFO and the third finds no room.
        script_.add("FIFO overflow", [this, &bench, &host]() {
            RequestSpec slow = spec("slow request",
                                    {readOp(inputLane(4) + reg::kPlaybackMemory, 256),
                                     writeOp(inputLane(4) + reg::kPlaybackMemory + 256,
                                             pattern(7, 100))});
            send(bench, slow, [this, &bench](const Exchange& exchange) {
                executed(bench, exchange, {0, 0});
            });
            Tick after = bench.now() + 3 * kMicrosecond;
            for (int index = 0; index < 2; index++) {
                eth::EchoSpec largest;
                largest.dataBytes = 1472;
                largest.notBefore = after;
                host.ping(largest);
            }
            eth::WireFrame third = largestEcho(host);
            third.notBefore = after;
            third.label = "third echo of the largest size";
            host.sendFrame(third, {eth::kRxOverflows});
        });
        script_.add("counters", [&host]() { host.checkCounters("after the FIFO overflow"); });
    }

private:
    struct Case {
        std::string label;
        eth::WireFrame frame;
        std::vector<int> counters;
    };

    static eth::WireFrame largestEcho(eth::Host& host)
    {
        eth::WireFrame frame;
        frame.bytes = eth::concat({eth::ethernetHeader(host.board.mac, host.host.mac,
                                                       eth::kTypeIpv4),
                                   eth::ipv4Packet(host.host.ip, host.board.ip, eth::kProtocolIcmp,
                                                   eth::icmpMessage(8, 0, 0x3333, 1,
                                                                    eth::Bytes(1472, 0x6B)))});
        return frame;
    }
};

// ============================================================================
// Control reset
// ============================================================================

// CONTROL bit 31 resets the control domain 4096 cycles after its write is
// answered, and is written twice. At the first reset a long request is timed
// to be executing and an echo request to be arriving, and neither may be
// answered. The request is sent again once the echo request has left the
// wire, and the board, which has lost LAST, executes it: the event bridge
// answers, SCRATCH reads 0, the playback memory keeps its words and the IP
// address is back at its reset value. The second reset meets an idle port,
// and a request whose first preamble byte arrives 4 receive cycles after
// the reset ends must be served.
class ControlResetScenario : public EthernetScenario {
public:
    ControlResetScenario() : EthernetScenario("control_reset") {}

    // a control reset loses the lane reads in flight
    bool readsLanes() const override { return false; }

    void start(Bench& bench) override
    {
        eth::Host& host = bench.host();
        memory_ = pattern(5, eth::kMaximumCount);
        bench.holdStart(1);
        send(bench, spec("playback pattern", {writeOp(inputLane(0) + reg::kPlaybackMemory,
                                                      memory_)}),
             [this, &bench](const Exchange& exchange) {
                 executed(bench, exchange, {0});
                 bench.holdStart(-1);
             });

        script_.add("scratch and IP address", [this, &bench, &host]() {
            send(bench, spec("scratch and IP address", {writeOp(reg::kScratch, {0x5C0FFEE5}),
                                                        writeOp(reg::kIpAddress, {kOtherIp})}),
                 [this, &bench, &host](const Exchange& exchange) {
                     if (executed(bench, exchange, {0, 0}))
                         host.board.ip = kOtherIp;
                 });
        }, afterEvent(bench, 22));

        script_.add("first control reset", [this, &bench, &host]() {
            RequestSpec arm = spec("control reset", {writeOp(reg::kControl, {0x80000000})});
            arm.accessAtBit = (bench.markerCycle(26) + kCyclesPerEvent / 2) * kBitsPerCycle;
            send(bench, arm, [this, &bench, &host](const Exchange& exchange) {
                resets_[0].due = due(bench, exchange);
                if (resets_[0].due < 0)
                    return;

                // executing when the reset comes
                RequestSpec cut = spec("request cut by the control reset",
                                       {readOp(reg::kEventTag), readOp(reg::kScratch),
                                        readOp(inputLane(0) + reg::kPlaybackMemory,
                                               eth::kMaximumCount)});
                cut.allowLoss = true;
                cut.notBefore = resets_[0].due - 12 * kMicrosecond;
                send(bench, cut, [this, &bench](const Exchange& answer) { judgeCut(bench, answer); });

                // arriving when the reset comes
                eth::WireFrame echo;
                echo.bytes = eth::concat({eth::ethernetHeader(host.board.mac, host.host.mac,
                                                              eth::kTypeIpv4),
                                          eth::ipv4Packet(host.host.ip, host.board.ip,
                                                          eth::kProtocolIcmp,
                                                          eth::icmpMessage(8, 0, 0x4444, 1,
                                                                           eth::Bytes(1000, 0x71)))});
                echo.notBefore = resets_[0].due - 3 * kMicrosecond;
                echo.label = "echo arriving at the reset";
                host.sendFrame(echo, {});
            });
        });

        script_.add("after the first reset", [this, &bench, &host]() {
            eth::WireFrame old;
            old.bytes = eth::concat({eth::ethernetHeader(host.board.mac, host.host.mac,
                                                         eth::kTypeIpv4),
                                     eth::ipv4Packet(host.host.ip, kOtherIp, eth::kProtocolIcmp,
                                                     eth::icmpMessage(8, 0, 5, 5, eth::Bytes(40)))});
            host.sendFrame(old, {eth::kRxFrames, eth::kRxIpAddressDrops});
            eth::EchoSpec echo;
            host.ping(echo);
            status(bench, cutIdentifier_);
            host.checkCounters("after the first control reset");
        }, [this]() { return judged_; });

        script_.add("second control reset", [this, &bench]() {
            send(bench, spec("second control reset", {writeOp(reg::kScratch, {0x5C0FFEE6}),
                                                      writeOp(reg::kControl, {0x80000000})}),
                 [this, &bench](const Exchange& exchange) {
                     resets_[1].due = due(bench, exchange);
                 });
        });

        script_.add("after the second reset", [this, &bench, &host]() {
            status(bench, firstIdentifier_);
            host.checkCounters("after the second control reset");
        }, [this]() { return firstJudged_; });
    }

    // The resets are seen on the control domain reset itself, which times
    // the requests after them.
    void control(Bench& bench) override
    {
        EthernetScenario::control(bench);
        for (size_t index = 0; index < resets_.size(); index++) {
            Reset& reset = resets_[index];
            if (reset.due < 0 || reset.seen || bench.controlResetEnd() < reset.due)
                continue;
            reset.seen = true;
            reset.end = bench.controlResetEnd();
            Tick start = bench.controlResetStart();
            Tick error = (start - reset.due) / bench.controlPeriod();
            if (error < -4 || error > 8)
                failure(bench, "control reset " + std::to_string(index + 1) + " came " +
                                   std::to_string(error) + " cycles off the 4096 after its write");
            bench.note("control_reset: reset " + std::to_string(index + 1) + " from bit " +
                       std::to_string(bench.bitAt(start)) + " to " +
                       std::to_string(bench.bitAt(reset.end)));
            eth::Host& host = bench.host();
            host.boardReset();
            host.allowStray(reset.end + kMicrosecond);
            if (index == 0)
                afterFirst(bench);
            else
                afterSecond(bench);
        }
    }

private:
    static constexpr uint32_t kOtherIp = 0xC0A80177;

    struct Reset {
        Tick due = -1;
        Tick end = -1;
        bool seen = false;
    };

    Tick due(Bench& bench, const Exchange& exchange)
    {
        if (!executed(bench, exchange, std::vector<int>(exchange.spec.operations.size(), 0)) ||
            exchange.accesses.empty())
            return -1;
        return exchange.accesses.back().end + 4096 * bench.controlPeriod();
    }

    // The cut request goes out again once the echo request has left the
    // wire, and the tail of that echo request may count as a PHY error.
    void afterFirst(Bench& bench)
    {
        eth::Host& host = bench.host();
        const eth::Exchange* cut = host.outstanding();
        if (!cut || cut->answered) {
            failure(bench, "the request timed to run across the control reset is not pending");
            return;
        }
        cutIdentifier_ = cut->identifier;
        cutAccesses_ = cut->accessCount;
        host.expect(eth::kRxPhyErrors, eth::Fate::Maybe);
        host.resendAt(resets_[0].end, eth::Fate::Certain);
    }

    void afterSecond(Bench& bench)
    {
        Tick first = resets_[1].end + 4 * Tick(bench.rgmii().period()) + 1;
        RequestSpec request = spec("request in the first receive cycle",
                                   {readOp(reg::kEventTag), readOp(reg::kScratch)});
        request.notBefore = first;
        send(bench, request, [this, &bench, first](const Exchange& exchange) {
            firstJudged_ = true;
            firstIdentifier_ = exchange.identifier;
            if (exchange.sentFirst - first > Tick(bench.rgmii().period()))
                failure(bench, "the request after the second reset left " +
                                   std::to_string((exchange.sentFirst - first) / 960) + " ns late");
            if (executed(bench, exchange, {0, 0}))
                expectWord(bench, exchange, 1, 0, 0, "SCRATCH after the second control reset");
        });
    }

    void judgeCut(Bench& bench, const Exchange& exchange)
    {
        judged_ = true;
        if (exchange.attempts < 2 || !resets_[0].seen) {
            failure(bench, "the request timed to run across the control reset was answered " +
                               std::string("before it"));
            return;
        }
        if (cutAccesses_ == 0)
            failure(bench, "the cut request made no bus access before the reset");
        if (!executed(bench, exchange, {0, 0, 0}))
            return;
        expectWord(bench, exchange, 1, 0, 0, "SCRATCH after the control reset");
        int wrong = 0;
        for (int index = 0; index < eth::kMaximumCount; index++)
            wrong += word(exchange, 2, size_t(index)) != memory_[size_t(index)];
        if (wrong)
            failure(bench, "the playback memory lost " + std::to_string(wrong) + " words in the " +
                               "control reset");
        bench.note("control_reset: " + std::to_string(cutAccesses_) + " accesses of the cut " +
                   "request before the reset, served again " +
                   std::to_string((exchange.sentFirst - resets_[0].end) / 960) + " ns after it");
    }

    // a status request shows LAST and the stored flag
    void status(Bench& bench, uint32_t last)
    {
        RequestSpec request;
        request.type = 1;
        request.autoIdentifier = false;
        request.identifier = 0x12345678;
        request.outcome = eth::kStatusRequests;
        request.label = "status after a control reset";
        send(bench, request, [this, &bench, last](const Exchange& exchange) {
            const eth::Reply& reply = exchange.reply;
            if (!exchange.answered || reply.last != last || !reply.stored)
                failure(bench, "status after the reset gives LAST " + std::to_string(reply.last) +
                                   " stored " + std::to_string(reply.stored) + ", expected " +
                                   std::to_string(last));
        });
    }

    std::vector<uint32_t> memory_;
    std::array<Reset, 2> resets_;
    bool judged_ = false;
    bool firstJudged_ = false;
    uint32_t cutIdentifier_ = 0;
    uint32_t firstIdentifier_ = 0;
    int cutAccesses_ = 0;
};

// ============================================================================
// Ethernet receive reset
// ============================================================================

// CONTROL bit 6 resets the Ethernet receive domain for 256 control cycles,
// 1024 cycles after the write. The first reset meets a request that runs on
// and is answered, an echo request waiting in the FIFO and one arriving,
// both lost without a count. The second meets an idle port, and a request
// whose first preamble byte arrives 4 receive cycles after its end is
// served.
class ReceiveResetScenario : public EthernetScenario {
public:
    ReceiveResetScenario() : EthernetScenario("eth_rx_reset") {}

    void start(Bench& bench) override
    {
        eth::Host& host = bench.host();
        memory_ = pattern(11, eth::kMaximumCount);
        bench.holdStart(1);
        send(bench, spec("playback pattern", {writeOp(inputLane(2) + reg::kPlaybackMemory,
                                                      memory_)}),
             [this, &bench](const Exchange& exchange) {
                 executed(bench, exchange, {0});
                 bench.holdStart(-1);
             });

        script_.add("receive reset in traffic", [this, &bench, &host]() {
            send(bench, resetWrite(), [this, &bench, &host](const Exchange& exchange) {
                Tick written = answered(bench, exchange);
                if (written < 0)
                    return;
                Tick period = bench.controlPeriod();
                Tick start = written + 1024 * period;

                // executing across the reset
                RequestSpec running = spec("request across the receive reset",
                                           {readOp(inputLane(2) + reg::kPlaybackMemory,
                                                   eth::kMaximumCount)});
                running.accessAtBit = bench.bitAt(written) + 600 * period * kBitsPerCycle /
                                                                  kMachinePeriod;
                send(bench, running, [this, &bench, start](const Exchange& answer) {
                    if (!executed(bench, answer, {0}) || answer.accesses.empty())
                        return;
                    if (answer.accesses.front().start > start || answer.accesses.back().end < start)
                        failure(bench, "the request did not run across the receive reset");
                    int wrong = 0;
                    for (int index = 0; index < eth::kMaximumCount; index++)
                        wrong += word(answer, 0, size_t(index)) != memory_[size_t(index)];
                    if (wrong)
                        failure(bench, "the request across the receive reset read " +
                                           std::to_string(wrong) + " wrong words");
                });

                // waiting in the FIFO, then arriving, at the reset
                eth::WireFrame waiting = echo(host, 0x6601, 20);
                waiting.label = "echo waiting at the reset";
                waiting.notBefore = written + 800 * period;
                host.sendFrame(waiting, {eth::kRxFrames});
                eth::WireFrame arriving = echo(host, 0x6602, 200);
                arriving.label = "echo arriving at the reset";
                arriving.notBefore = start - 120 * period;
                host.sendFrame(arriving, {});
            });
        }, afterEvent(bench, 8));

        script_.add("counters after the first reset", [&host]() {
            host.checkCounters("after a receive reset in traffic");
        });

        script_.add("receive reset on an idle port", [this, &bench]() {
            send(bench, resetWrite(), [this, &bench](const Exchange& exchange) {
                Tick written = answered(bench, exchange);
                if (written < 0)
                    return;
                // 2 control cycles for where the count starts
                Tick period = bench.controlPeriod();
                firstFrame_ = written + (1024 + 256 + 2) * period +
                              4 * Tick(bench.rgmii().period()) + 1;
                RequestSpec first = spec("request in the first receive cycle",
                                         {readOp(reg::kScratch),
                                          readOp(counterAddress(eth::kEthRxResets))});
                first.notBefore = firstFrame_;
                send(bench, first, [this, &bench](const Exchange& answer) {
                    if (answer.sentFirst - firstFrame_ > Tick(bench.rgmii().period()))
                        failure(bench, "the request after the receive reset left " +
                                           std::to_string((answer.sentFirst - firstFrame_) / 960) +
                                           " ns late");
                    if (executed(bench, answer, {0, 0}))
                        expectWord(bench, answer, 1, 0, 2, "ETH_RX_RESETS");
                });
            });
        });
        script_.add("counters", [&host]() { host.checkCounters("after the receive resets"); });
    }

private:
    RequestSpec resetWrite() const
    {
        return spec("receive reset", {writeOp(reg::kControl, {0x40}), readOp(reg::kControl)});
    }

    // the acknowledge of the CONTROL write, from which the reset is counted
    Tick answered(Bench& bench, const Exchange& exchange)
    {
        if (!executed(bench, exchange, {0, 0}) || exchange.accesses.empty())
            return -1;
        expectWord(bench, exchange, 1, 0, 0, "CONTROL after ETH_RX_RESET");
        bench.host().expect(eth::kEthRxResets);
        return exchange.accesses.front().end;
    }

    static eth::WireFrame echo(eth::Host& host, uint16_t identifier, int bytes)
    {
        eth::WireFrame frame;
        frame.bytes = eth::concat({eth::ethernetHeader(host.board.mac, host.host.mac,
                                                       eth::kTypeIpv4),
                                   eth::ipv4Packet(host.host.ip, host.board.ip, eth::kProtocolIcmp,
                                                   eth::icmpMessage(8, 0, identifier, 1,
                                                                    eth::Bytes(size_t(bytes),
                                                                               0x29)))});
        if (frame.bytes.size() < 60)
            frame.bytes.resize(60, 0);
        return frame;
    }

    std::vector<uint32_t> memory_;
    Tick firstFrame_ = -1;
};

// ============================================================================
// Weight table loaded in traffic
// ============================================================================

// The table of tests/cases/weights_swap.hex is written into the idle bank
// over Ethernet while events run, where it differs from the default, and
// swapped in between two region 0 starts. Every event from the swap on must
// match the model with that table.
class WeightLoadScenario : public EthernetScenario {
public:
    WeightLoadScenario() : EthernetScenario("eth_weights") {}

    int revision() const override { return swapEvent_ >= 0 ? 1 : 0; }

    void start(Bench& bench) override
    {
        const std::string& path = bench.config().eventPath;
        std::string file = path.substr(0, path.find_last_of('/') + 1) + "weights_swap.hex";
        std::string error;
        if (!pf::readWeightTable(file, table_, error)) {
            failure(bench, error);
            return;
        }
        script_.add("table writes", [this, &bench]() {
            const pf::WeightTable& current = bench.initialTable();
            for (int index = 0; index < pf::kTableSize; index++) {
                int value = std::min(table_.entry[size_t(index)], 256);
                if (value == current.entry[size_t(index)])
                    continue;
                BusOp op;
                op.write = true;
                op.address = reg::kTable + uint32_t(index);
                op.data = uint32_t(value);
                op.label = "weight table";
                writes_++;
                op.done = [this, &bench](const BusResult& result) {
                    writes_--;
                    if (result.error)
                        failure(bench, "table write answered code " + std::to_string(result.value));
                };
                bench.enqueue(std::move(op));
            }
            entries_ = writes_;
        }, afterEvent(bench, 2));

        script_.add("swap", [this, &bench]() {
            int64_t event = 0;
            while (bench.inputStartBit(event) < bench.bitNow() + 2400)
                event++;
            BusOp swap;
            swap.write = true;
            swap.address = reg::kWeightSwap;
            swap.data = 1;
            swap.swapEvent = int(event);
            swap.label = "weight swap";
            swap.done = [this, &bench, event](const BusResult& result) {
                const Grade& grade = bench.grade();
                int64_t region0 = int64_t(grade.region0Start) * grade.algoCycleFifths / 5;
                int64_t start = bench.eventStartBit(event);
                if (result.error || result.answerBit > start + region0 - 24 ||
                    result.answerBit < start - kEventBits + region0 + 24)
                    failure(bench, "swap for event " + std::to_string(event) + " answered " +
                                       std::to_string(result.answerBit - start) + " bits into " +
                                       "the event, outside its two region 0 starts");
            };
            swapEvent_ = event;
            bench.enqueue(std::move(swap));
        }, [this]() { return writes_ == 0; });
    }

    void expectations(Bench& bench) override
    {
        if (swapEvent_ >= 0)
            bench.plan.swaps.emplace_back(int(swapEvent_), table_);
    }

    void judge(Bench& bench) override
    {
        EthernetScenario::judge(bench);
        if (swapEvent_ < 0 || swapEvent_ + 8 >= bench.events()) {
            failure(bench, "the table was swapped too late, at event " + std::to_string(swapEvent_));
            return;
        }
        ModelPlan none = bench.plan;
        none.swaps.clear();
        std::vector<pf::EventResult> plain = bench.runModel(none, true, nullptr);
        int changed = 0;
        for (int64_t event = swapEvent_; event < bench.events(); event++)
            changed += plain[size_t(event)].outputs != bench.expectedFrames[size_t(event)];
        bench.note("eth_weights: " + std::to_string(entries_) + " entries written, swap at " +
                   "event " + std::to_string(swapEvent_) + ", " + std::to_string(changed) +
                   " later events differ from the default table");
        if (changed == 0)
            failure(bench, "the loaded table changes no frame, the load cannot show");
    }

private:
    pf::WeightTable table_;
    int writes_ = 0;
    int entries_ = 0;
    int64_t swapEvent_ = -1;
};

// ============================================================================
// Spy read-back
// ============================================================================

// One input lane of every word domain captures 32 frames. The spy memory
// must hold each frame as the lane assembles it at its offset, with the
// lane's judgement and the board's event tag, for consecutive events from
// the first frame start after the arming write.
class SpyScenario : public EthernetScenario {
public:
    SpyScenario() : EthernetScenario("eth_spy") {}

    void start(Bench& bench) override
    {
        script_.add("arm", [this, &bench]() {
            std::vector<Operation> operations;
            for (int lane : kLanes)
                operations.push_back(writeOp(inputLane(lane) + reg::kSpy, {1}));
            // the memory answers BUSY while the capture runs
            operations.push_back(readOp(inputLane(kLanes[0]) + reg::kSpyMemory));
            send(bench, spec("spy arm", operations), [this, &bench](const Exchange& exchange) {
                if (!executed(bench, exchange, {0, 0, 0, 0, eth::kCodeBusy}))
                    return;
                for (size_t index = 0; index < 4 && index < exchange.accesses.size(); index++)
                    armed_[index] = exchange.accesses[index].endBit;
            });
            send(bench, spec("spy arm while busy", {writeOp(inputLane(kLanes[1]) + reg::kSpy, {1})}),
                 [this, &bench](const Exchange& exchange) {
                     executed(bench, exchange, {eth::kCodeBusy});
                 });
        }, afterEvent(bench, 20));

        script_.add("capture", [this, &bench]() { poll(bench); });

        script_.add("read", [this, &bench]() {
            for (size_t index = 0; index < 4; index++)
                for (int half = 0; half < 2; half++) {
                    uint32_t address = inputLane(kLanes[index]) + reg::kSpyMemory + 256 * half;
                    send(bench, spec("spy memory", {readOp(address, 256)}),
                         [this, &bench, index, half](const Exchange& exchange) {
                             if (!executed(bench, exchange, {0}))
                                 return;
                             const std::vector<uint32_t>& data = exchange.reply.results[0].data;
                             std::copy(data.begin(), data.end(),
                                       memory_[index].begin() + 256 * half);
                         });
                }
        });
    }

    void judge(Bench& bench) override
    {
        EthernetScenario::judge(bench);
        if (!script_.finished())
            return;
        for (size_t index = 0; index < 4; index++)
            judgeLane(bench, kLanes[index], armed_[index], memory_[index]);
    }

private:
    static constexpr int kLanes[4] = {0, 13, 8, 22};

    void poll(Bench& bench)
    {
        std::vector<Operation> operations;
        for (int lane : kLanes)
            operations.push_back(readOp(inputLane(lane) + reg::kSpy));
        send(bench, spec("spy status", operations), [this, &bench](const Exchange& exchange) {
            if (!executed(bench, exchange, {0, 0, 0, 0}))
                return;
            bool busy = false;
            for (size_t index = 0; index < 4; index++) {
                uint32_t value = word(exchange, index);
                busy = busy || (value & 1);
                if (!(value & 1) && (value >> 8 & 63) != 32)
                    failure(bench, "lane " + std::to_string(kLanes[index]) + " SPY reads " +
                                       hex(value) + " when done, expected 32 frames");
            }
            if (busy && ++polls_ < 400)
                poll(bench);
            else if (busy)
                failure(bench, "the spy capture never ended");
        });
    }

    void judgeLane(Bench& bench, int lane, int64_t armed, const std::vector<uint32_t>& memory)
    {
        std::string name = "lane " + std::to_string(lane) + " spy";
        int bank = bankOfLane(lane);
        int64_t first = 0;
        while (bench.eventStartBit(first, bank) < armed)
            first++;
        int tag = int(memory[14] & 0xFF);
        if (tag != int(first & 0xFF) && tag != int((first + 1) & 0xFF)) {
            failure(bench, name + " frame 0 has tag " + std::to_string(tag) + ", the first frame " +
                               "start after the arm is event " + std::to_string(first));
            return;
        }
        first = tag == int(first & 0xFF) ? first : first + 1;
        std::vector<uint8_t> stream = shiftedStream(pf::laneStream(bench.input(), lane),
                                                    bench.shiftOf(bank, first));
        int wrong = 0;
        for (int frame = 0; frame < 32; frame++) {
            int64_t event = first + frame;
            const uint32_t* words = memory.data() + 16 * frame;
            if (event >= bench.events()) {
                failure(bench, name + " runs past the end of the file");
                return;
            }
            const pf::LaneView& view = bench.views()[size_t(event)][size_t(lane)];
            std::vector<uint32_t> wanted(16, 0);
            for (int bit = 0; bit < kEventBits; bit++) {
                int64_t position = kEventBits * event + view.offset + bit;
                uint32_t value = position >= 0 && position < int64_t(stream.size())
                                     ? stream[size_t(position)] : 0;
                if (bit < 416)
                    wanted[size_t(bit / 32)] |= value << (31 - bit % 32);
                else
                    wanted[13] |= value << (31 - (bit - 416));
            }
            wanted[13] |= uint32_t(view.good) << 15 | uint32_t(view.used) << 14 |
                          (uint32_t(view.offset) & 31);
            wanted[14] = uint32_t(event & 0xFF);
            for (int index = 0; index < 16; index++)
                if (words[index] != wanted[size_t(index)] && ++wrong <= 4)
                    failure(bench, name + " frame " + std::to_string(frame) + " (event " +
                                       std::to_string(event) + ") word " + std::to_string(index) +
                                       " reads " + hex(words[index]) + ", expected " +
                                       hex(wanted[size_t(index)]));
        }
        bench.note(name + ": 32 frames from event " + std::to_string(first) + ", " +
                   std::to_string(wrong) + " words differ");
    }

    std::array<int64_t, 4> armed_{};
    std::array<std::vector<uint32_t>, 4> memory_{std::vector<uint32_t>(512),
                                                 std::vector<uint32_t>(512),
                                                 std::vector<uint32_t>(512),
                                                 std::vector<uint32_t>(512)};
    int polls_ = 0;
};

// ============================================================================
// Playback
// ============================================================================

// Every input lane's playback memory is loaded with four events of its own
// stream before the markers start, and replay is enabled in twelve timed
// requests of two lanes, each inside one event, so that every lane's first
// played frame is known. From there the lanes see the loop instead of their
// pins, and all eight output lanes must match the model run on what they see.
class PlaybackScenario : public EthernetScenario {
public:
    PlaybackScenario() : EthernetScenario("eth_playback") {}

    // after the timed enables, which the reads would delay
    int64_t laneReadEvent(int events) const override { (void)events; return 100; }

    int revision() const override { return revision_; }

    void start(Bench& bench) override
    {
        for (int lane = 0; lane < pf::kInputLanes; lane++) {
            std::vector<uint8_t> stream = pf::laneStream(bench.input(), lane);
            std::vector<uint8_t>& loop = loops_[size_t(lane)];
            loop.assign(size_t(kLoopBits), 0);
            std::vector<uint32_t> words(size_t(kLoopWords), 0);
            for (int bit = 0; bit < kLoopBits; bit++) {
                size_t position = size_t(kEventBits * kFirstEvent + bit);
                loop[size_t(bit)] = position < stream.size() ? stream[position] : 0;
                words[size_t(bit / 32)] |= uint32_t(loop[size_t(bit)]) << (31 - bit % 32);
            }
            bench.holdStart(1);
            send(bench, spec("playback loop", {writeOp(inputLane(lane) + reg::kPlaybackMemory,
                                                       words)}),
                 [this, &bench](const Exchange& exchange) {
                     executed(bench, exchange, {0});
                     bench.holdStart(-1);
                 });
        }

        for (int group = 0; group < kGroups; group++) {
            script_.add("enable group " + std::to_string(group), [this, &bench, group]() {
                int64_t event = kEnableEvent + kGroupEvents * group;
                std::vector<Operation> operations;
                std::vector<int> lanes;
                for (int lane = kGroupLanes * group; lane < kGroupLanes * (group + 1); lane++) {
                    operations.push_back(writeOp(inputLane(lane) + reg::kPlayback,
                                                 {uint32_t(kLoopWords - 1) << 16 | 1}));
                    lanes.push_back(lane);
                }
                RequestSpec enable = spec("playback enable", operations);
                enable.accessAtBit = bench.eventStartBit(event) + 120;
                send(bench, enable, [this, &bench, lanes](const Exchange& exchange) {
                    std::vector<int> codes(lanes.size(), 0);
                    if (!executed(bench, exchange, codes))
                        return;
                    for (size_t index = 0; index < lanes.size(); index++)
                        firstPlayed(bench, lanes[index], exchange.accesses[index]);
                });
            }, afterEvent(bench, kEnableEvent + kGroupEvents * group - 3));
        }

        // a playback memory in use refuses writes, and reports replay
        script_.add("busy", [this, &bench]() {
            send(bench, spec("playback status", {readOp(inputLane(0) + reg::kPlayback),
                                                 writeOp(inputLane(0) + reg::kPlaybackMemory,
                                                         {0})}),
                 [this, &bench](const Exchange& exchange) {
                     if (!executed(bench, exchange, {0, eth::kCodeBusy}))
                         return;
                     uint32_t value = word(exchange, 0);
                     if ((value & 3) != 3 || (value >> 16 & 511) != uint32_t(kLoopWords - 1))
                         failure(bench, "lane 0 PLAYBACK reads " + hex(value) + " in replay");
                 });
        });
    }

    void expectations(Bench& bench) override
    {
        for (int lane = 0; lane < pf::kInputLanes; lane++)
            if (from_[size_t(lane)] >= 0)
                bench.plan.splices.push_back({lane, from_[size_t(lane)], loops_[size_t(lane)]});
    }

    void judge(Bench& bench) override
    {
        EthernetScenario::judge(bench);
        int64_t last = 0;
        for (int64_t from : from_) {
            if (from < 0) {
                failure(bench, "a lane never started its replay");
                return;
            }
            last = std::max(last, from);
        }
        ModelPlan pins = bench.plan;
        pins.splices.clear();
        std::vector<pf::EventResult> plain = bench.runModel(pins, true, nullptr);
        int changed = 0;
        int matched = 0;
        for (int64_t event = last; event < bench.events(); event++) {
            changed += plain[size_t(event)].outputs != bench.expectedFrames[size_t(event)];
            bool all = true;
            for (int lane = 0; lane < pf::kOutputLanes; lane++) {
                const OutputFrame* frame = bench.received[size_t(event)][size_t(lane)];
                all = all && frame && frame->bits == bench.expectedFrames[size_t(event)][size_t(lane)];
            }
            matched += all;
        }
        bench.note("eth_playback: every lane plays from event " + std::to_string(last) + ", " +
                   std::to_string(matched) + " events from there match the model, " +
                   std::to_string(changed) + " differ from the pins' model");
        if (changed == 0)
            failure(bench, "the played loops change no output frame, the replay cannot show");
    }

private:
    static constexpr int kLoopWords = 54;           // 27 words hold two frames
    static constexpr int kLoopBits = 32 * kLoopWords;
    static constexpr int kFirstEvent = 8;
    static constexpr int kEnableEvent = 14;
    static constexpr int kGroupLanes = 2;       // two writes fit well inside one event
    static constexpr int kGroups = pf::kInputLanes / kGroupLanes;
    static constexpr int kGroupEvents = 4;      // a request takes about three events

    // Replay starts at the first nominal frame start after the write is
    // executed in the word domain, which lies between its request and its
    // acknowledge. A frame start inside that interval leaves it open.
    void firstPlayed(Bench& bench, int lane, const eth::Access& access)
    {
        int bank = bankOfLane(lane);
        int64_t event = 0;
        while (bench.eventStartBit(event, bank) + kFrameToPhaseZeroBits < access.endBit + 8)
            event++;
        int64_t before = bench.eventStartBit(event - 1, bank) + kFrameToPhaseZeroBits;
        if (before >= access.startBit - 8)
            failure(bench, "lane " + std::to_string(lane) + " replay enable met a frame start, " +
                               "its first played frame is not known");
        from_[size_t(lane)] = event;
        revision_++;
    }

    std::array<std::vector<uint8_t>, pf::kInputLanes> loops_;
    std::array<int64_t, pf::kInputLanes> from_ = [] {
        std::array<int64_t, pf::kInputLanes> values;
        values.fill(-1);
        return values;
    }();
    int revision_ = 0;
};

// ============================================================================
// MDIO frame across a control reset
// ============================================================================

// A control reset takes effect 4096 control cycles after its CONTROL write,
// and an MDIO command written in between is still on the bus when it comes.
// The reset lands in the header, the turnaround and the data of a frame in
// turn. The frame must be finished on the bus, MDIO must read busy until it
// has ended, the read data of that frame is dropped, and a write while busy
// is answered BUSY. The host then issues one more command, retrying on BUSY,
// and the PHY must execute it. At the pins every frame must have 64 mdc
// periods with 32 ones ahead of its start field, and the PHY must see
// exactly the commands that were written.
class MdioResetScenario : public EthernetScenario {
public:
    MdioResetScenario(const char* name, bool read) : EthernetScenario(name), read_(read) {}

    // a control reset loses the lane reads in flight
    bool readsLanes() const override { return false; }

    void start(Bench& bench) override
    {
        eth::Host& host = bench.host();
        bench.phy().rose = [this, &bench](Tick now, int bit) { rose(bench, now, bit); };
        for (size_t index = 0; index < kLandings.size(); index++) {
            std::string where = kLandings[index].field;
            script_.add("control reset in the " + where, [this, &bench, index]() {
                arm(bench, index);
            }, index == 0 ? afterEvent(bench, 4) : nullptr);
            script_.add("command after the reset in the " + where, [this, &bench, index]() {
                next(bench, index);
            }, [this, index]() { return cases_[index].resetEnd >= 0; });
        }
        script_.add("counters", [&host]() { host.checkCounters("after the MDIO resets"); });
    }

    // The harness's own requests wait from each CONTROL write to its reset.
    void control(Bench& bench) override
    {
        EthernetScenario::control(bench);
        for (Case& item : cases_) {
            if (item.due < 0 || item.resetEnd >= 0)
                continue;
            if (bench.controlResetEnd() < item.due) {
                bench.holdBatches(true);
                continue;
            }
            item.resetStart = bench.controlResetStart();
            item.resetEnd = bench.controlResetEnd();
            eth::Host& host = bench.host();
            host.boardReset();
            host.allowStray(item.resetEnd + kMicrosecond);
        }
    }

    void judge(Bench& bench) override
    {
        EthernetScenario::judge(bench);
        judgeFrames(bench);
        for (size_t index = 0; index < kLandings.size(); index++)
            judgeCase(bench, index);
        judgeTransactions(bench);
    }

private:
    // Where the reset must land, as mdc rises of the frame before it. The
    // frame is timed for the middle of the field.
    struct Landing {
        const char* field;
        int first;           // fewest rises before the reset
        int last;            // most
        int target;          // periods from the first rise to the reset
    };
    static constexpr std::array<Landing, 3> kLandings = {{{"header", 32, 45, 38},
                                                          {"turnaround", 46, 47, 46},
                                                          {"data", 48, 63, 55}}};
    static constexpr int kPhy = 1;
    static constexpr int kMdcCycles = 50;
    static constexpr int kFrameBits = 64;
    static constexpr int kPreambleBits = 32;

    struct Command {
        int operation;
        int reg;
        uint16_t data;
    };

    struct Poll {
        Tick at;
        uint32_t value;
    };

    struct Case {
        Tick due = -1;
        Tick resetStart = -1;
        Tick resetEnd = -1;
        std::vector<Poll> polls;
        std::vector<Tick> busyWrites;    // writes answered BUSY
        std::vector<Tick> takenWrites;   // writes answered OK
        bool done = false;
    };

    struct Burst {
        std::vector<Tick> rises;
        std::vector<uint8_t> bits;
    };

    // the command cut by the reset and the one after it
    Command cutCommand(size_t index) const
    {
        if (read_)
            return {2, 2, 0};
        return {1, 4, uint16_t(0x0DE0 + index)};
    }

    Command nextCommand(size_t index) const
    {
        if (read_)
            return {2, 3, 0};
        return {1, 9, uint16_t(0x0300 + index)};
    }

    static uint32_t commandWord(const Command& command)
    {
        return command.operation == 2 ? mdioRead(kPhy, command.reg)
                                      : mdioWrite(kPhy, command.reg, command.data);
    }

    // A frame ends after 64 rises, or earlier where mdc pauses for more
    // than one and a half periods. Frames may follow back to back.
    void rose(Bench& bench, Tick now, int bit)
    {
        Tick pause = 3 * kMdcCycles * bench.controlPeriod() / 2;
        if (bursts_.empty() || now - bursts_.back().rises.back() > pause ||
            bursts_.back().rises.size() == size_t(kFrameBits))
            bursts_.emplace_back();
        bursts_.back().rises.push_back(now);
        bursts_.back().bits.push_back(uint8_t(bit));
    }

    void arm(Bench& bench, size_t index)
    {
        send(bench, spec("control reset", {writeOp(reg::kControl, {0x80000000})}),
             [this, &bench, index](const Exchange& exchange) {
                 if (!executed(bench, exchange, {0}) || exchange.accesses.empty())
                     return;
                 Case& item = cases_[index];
                 Tick period = kMdcCycles * bench.controlPeriod();
                 item.due = exchange.accesses.back().end + 4096 * bench.controlPeriod();
                 for (const Burst& burst : bursts_)
                     if (lastCommand_ >= 0 && burst.rises.front() > lastCommand_) {
                         measured_ = burst.rises.front() - lastCommand_;
                         break;
                     }
                 Tick access = item.due - Tick(kLandings[index].target) * period - latency(bench);
                 Command command = cutCommand(index);
                 RequestSpec request = spec("MDIO command before the reset",
                                            {writeOp(reg::kMdio, {commandWord(command)})});
                 request.accessAtBit = bench.bitNow() +
                                       (access - bench.now()) * kBitsPerCycle / kMachinePeriod;
                 send(bench, request, [this, &bench, command](const Exchange& answer) {
                     if (!executed(bench, answer, {0}) || answer.accesses.empty())
                         return;
                     commanded_.push_back(command);
                     lastCommand_ = answer.accesses.front().end;
                 });
             });
    }

    // from the MDIO write's acknowledge to the first mdc rise of its frame,
    // measured on the frames before
    Tick latency(Bench& bench) const
    {
        if (measured_ >= 0)
            return measured_;
        return (kMdcCycles / 2 + 3) * bench.controlPeriod();
    }

    // Busy is read ahead of each write, and the write is sent again after a
    // BUSY answer.
    void next(Bench& bench, size_t index)
    {
        Command command = nextCommand(index);
        send(bench, spec("MDIO poll and command after the reset",
                         {readOp(reg::kMdio), writeOp(reg::kMdio, {commandWord(command)})}),
             [this, &bench, index, command](const Exchange& exchange) {
                 Case& item = cases_[index];
                 const eth::Reply& reply = exchange.reply;
                 if (!exchange.answered || reply.type != 8 || reply.result != 0 ||
                     reply.results.size() != 2 || reply.results[0].code != 0 ||
                     exchange.accesses.size() != 2 ||
                     (reply.results[1].code != 0 && reply.results[1].code != eth::kCodeBusy)) {
                     failure(bench, exchange.spec.label + ": not executed as a poll and a " +
                                        "write answered OK or BUSY");
                     return;
                 }
                 item.polls.push_back({exchange.accesses[0].end, word(exchange, 0)});
                 Tick written = exchange.accesses[1].end;
                 if (reply.results[1].code == eth::kCodeBusy) {
                     item.busyWrites.push_back(written);
                     if (item.busyWrites.size() > 200)
                         failure(bench, "MDIO answers BUSY 200 times after the reset in the " +
                                            std::string(kLandings[index].field));
                     else
                         next(bench, index);
                     return;
                 }
                 item.takenWrites.push_back(written);
                 commanded_.push_back(command);
                 lastCommand_ = written;
                 finish(bench, index, command, 0);
             });
    }

    // MDIO is read until busy clears, and a read must then hold the PHY's
    // register.
    void finish(Bench& bench, size_t index, const Command& command, int polls)
    {
        send(bench, spec("MDIO poll", {readOp(reg::kMdio)}),
             [this, &bench, index, command, polls](const Exchange& exchange) {
                 if (!executed(bench, exchange, {0}) || exchange.accesses.empty())
                     return;
                 uint32_t value = word(exchange, 0);
                 std::string where = std::string(kLandings[index].field);
                 if (value >> 31) {
                     if (polls > 200)
                         failure(bench, "the command after the reset in the " + where +
                                            " stays busy");
                     else
                         finish(bench, index, command, polls + 1);
                     return;
                 }
                 cases_[index].done = true;
                 uint16_t phy = bench.phy().registers[size_t(command.reg)];
                 if (command.operation == 2 &&
                     (!(value >> 30 & 1) || (value & 0xFFFF) != phy))
                     failure(bench, "the read after the reset in the " + where + " gives MDIO " +
                                        hex(value) + ", expected valid data " + hex(phy, 4));
                 if (command.operation == 1 && phy != command.data)
                     failure(bench, "the write after the reset in the " + where + " left PHY " +
                                        "register " + std::to_string(command.reg) + " at " +
                                        hex(phy, 4) + ", expected " + hex(command.data, 4));
             });
    }

    // every frame on mdc and mdio whole
    void judgeFrames(Bench& bench)
    {
        for (const Burst& burst : bursts_) {
            std::string when = "MDIO frame from " +
                               std::to_string(burst.rises.front() / kMicrosecond) + " us ";
            int ones = 0;
            while (ones < int(burst.bits.size()) && burst.bits[size_t(ones)])
                ones++;
            if (burst.rises.size() != size_t(kFrameBits))
                failure(bench, when + "has " + std::to_string(burst.rises.size()) +
                                   " mdc periods, expected 64");
            if (ones != kPreambleBits || burst.bits.size() < size_t(kPreambleBits + 2) ||
                burst.bits[size_t(kPreambleBits + 1)] != 1)
                failure(bench, when + "has " + std::to_string(ones) + " ones ahead of its " +
                                   "start field, expected 32 and then 01");
        }
        bench.note(std::string(name_) + ": " + std::to_string(bursts_.size()) +
                   " MDIO frames at the pins, " + std::to_string(commanded_.size()) +
                   " commands written, " + std::to_string(bench.phy().transactions.size()) +
                   " transactions at the PHY");
    }

    // the reset fell in its field, and the register answered as the frame
    // on the bus stood
    void judgeCase(Bench& bench, size_t index)
    {
        const Case& item = cases_[index];
        const Landing& landing = kLandings[index];
        std::string where = std::string("the ") + landing.field;
        if (item.resetStart < 0)
            return;
        Tick period = kMdcCycles * bench.controlPeriod();
        const Burst* running = nullptr;
        for (const Burst& burst : bursts_)
            if (burst.rises.front() < item.resetStart &&
                burst.rises.back() + period > item.resetStart)
                running = &burst;
        if (!running) {
            failure(bench, "no MDIO frame ran when the control reset aimed at " + where +
                               " took effect");
            return;
        }
        int before = 0;
        for (Tick rise : running->rises)
            before += rise < item.resetStart;
        bench.note(std::string(name_) + ": control reset after mdc rise " +
                   std::to_string(before) + " of a frame of " +
                   std::to_string(running->rises.size()));
        if (before < landing.first || before > landing.last)
            failure(bench, "the control reset came after mdc rise " + std::to_string(before) +
                               " of the frame, not in " + where + ", the case tests nothing");

        Tick end = running->rises.back();
        for (const Poll& poll : item.polls) {
            bool busy = poll.value >> 31;
            if (poll.at < end && !busy)
                failure(bench, "MDIO reads " + hex(poll.value) + " " +
                                   std::to_string((end - poll.at) / 960) + " ns before the " +
                                   "frame running at the reset in " + where + " ended, busy " +
                                   "is clear");
            if (read_ && !busy && (poll.value >> 30 & 1))
                failure(bench, "MDIO reads " + hex(poll.value) + " after the reset in " + where +
                                   ", the data of the frame it met is valid");
        }
        for (Tick written : item.takenWrites)
            if (written < end)
                failure(bench, "an MDIO write was taken " +
                                   std::to_string((end - written) / 960) + " ns before the " +
                                   "frame running at the reset in " + where + " ended");
    }

    // the PHY sees exactly the commands, in order
    void judgeTransactions(Bench& bench)
    {
        const std::vector<eth::MdioTransaction>& seen = bench.phy().transactions;
        if (seen.size() != commanded_.size())
            failure(bench, "the PHY saw " + std::to_string(seen.size()) + " MDIO transactions, " +
                               std::to_string(commanded_.size()) + " were commanded");
        for (size_t index = 0; index < seen.size() && index < commanded_.size(); index++) {
            const eth::MdioTransaction& got = seen[index];
            const Command& want = commanded_[index];
            if (got.operation != want.operation || got.phy != kPhy || got.reg != want.reg ||
                (want.operation == 1 && got.data != want.data))
                failure(bench, "PHY transaction " + std::to_string(index) + " is operation " +
                                   std::to_string(got.operation) + " to PHY " +
                                   std::to_string(got.phy) + " register " +
                                   std::to_string(got.reg) + " data " + hex(got.data, 4) +
                                   ", the command was operation " +
                                   std::to_string(want.operation) + " register " +
                                   std::to_string(want.reg) + " data " + hex(want.data, 4));
        }
    }

    bool read_;
    std::array<Case, 3> cases_;
    std::vector<Command> commanded_;
    std::vector<Burst> bursts_;
    Tick measured_ = -1;
    Tick lastCommand_ = -1;
};

} // namespace

// ============================================================================
// Registry
// ============================================================================

std::vector<std::string> ethernetScenarioNames()
{
    return {"eth_arp_ping", "eth_registers", "eth_identifiers", "eth_bad_frames", "eth_rx_reset",
            "eth_weights",  "eth_spy",       "eth_playback",    "mdio_reset_read",
            "mdio_reset_write"};
}

std::unique_ptr<Scenario> makeEthernetScenario(const std::string& name)
{
    if (name == "eth_arp_ping")
        return std::make_unique<ArpEchoScenario>();
    if (name == "eth_registers")
        return std::make_unique<RegisterScenario>();
    if (name == "eth_identifiers")
        return std::make_unique<IdentifierScenario>();
    if (name == "eth_bad_frames")
        return std::make_unique<BadFrameScenario>();
    if (name == "eth_rx_reset")
        return std::make_unique<ReceiveResetScenario>();
    if (name == "eth_weights")
        return std::make_unique<WeightLoadScenario>();
    if (name == "eth_spy")
        return std::make_unique<SpyScenario>();
    if (name == "eth_playback")
        return std::make_unique<PlaybackScenario>();
    if (name == "control_reset")
        return std::make_unique<ControlResetScenario>();
    if (name == "mdio_reset_read")
        return std::make_unique<MdioResetScenario>("mdio_reset_read", true);
    if (name == "mdio_reset_write")
        return std::make_unique<MdioResetScenario>("mdio_reset_write", false);
    return nullptr;
}

} // namespace tb
