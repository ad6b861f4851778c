// ============================================================================
// ethernet.h : bench host on the RGMII and MDIO pins
// ============================================================================

#ifndef TB_ETHERNET_H
#define TB_ETHERNET_H

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <vector>

namespace tb {

// One tick is 1/960 ns, see bench.h.
using Tick = int64_t;

namespace eth {

using Bytes = std::vector<uint8_t>;
using MacAddress = std::array<uint8_t, 6>;

constexpr uint16_t kTypeArp      = 0x0806;
constexpr uint16_t kTypeIpv4     = 0x0800;
constexpr int kProtocolIcmp      = 1;
constexpr int kProtocolUdp       = 17;
constexpr uint16_t kRegisterPort = 50001;
constexpr int kMinimumFrame      = 64;     // destination to FCS
constexpr int kMaximumFrame      = 1518;
constexpr int kMinimumGap        = 12;     // byte times

constexpr MacAddress kBroadcast = {0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF};

struct Station {
    MacAddress mac{};
    uint32_t ip = 0;
    uint16_t port = 0;
};

std::string macText(const MacAddress& mac);
std::string ipText(uint32_t ip);

// ============================================================================
// Packets
// ============================================================================

uint32_t crc32(const uint8_t* data, size_t length);
uint16_t internetChecksum(const uint8_t* data, size_t length);

void put16(Bytes& bytes, uint32_t value);
void put32(Bytes& bytes, uint32_t value);
uint32_t get16(const Bytes& bytes, size_t at);
uint32_t get32(const Bytes& bytes, size_t at);

// fields a test may spoil
struct IpFields {
    int version = 4;
    int headerWords = 5;
    int totalLengthDelta = 0;
    uint16_t flags = 0x4000;           // DF, fragment offset 0
    uint16_t identification = 0;
    int ttl = 64;
    bool badChecksum = false;
};

Bytes ethernetHeader(const MacAddress& destination, const MacAddress& source, uint16_t type);
Bytes arpPacket(int operation, const Station& sender, const MacAddress& targetMac,
                uint32_t targetIp);
Bytes ipv4Packet(uint32_t source, uint32_t destination, int protocol, const Bytes& payload,
                 const IpFields& fields = IpFields());
Bytes udpDatagram(uint16_t sourcePort, uint16_t destinationPort, const Bytes& payload,
                  int lengthDelta = 0);
Bytes icmpMessage(int type, int code, uint16_t identifier, uint16_t sequence, const Bytes& data,
                  bool badChecksum = false);
Bytes concat(std::initializer_list<Bytes> parts);

// A decoded frame from the board, FCS removed
struct Decoded {
    MacAddress destination{};
    MacAddress source{};
    uint16_t type = 0;
    // ARP
    int arpOperation = 0;
    Station arpSender;
    MacAddress arpTargetMac{};
    uint32_t arpTargetIp = 0;
    // IPv4
    uint32_t ipSource = 0;
    uint32_t ipDestination = 0;
    int protocol = 0;
    Bytes ipPayload;
    // ICMP
    int icmpType = -1;
    int icmpCode = -1;
    uint16_t icmpIdentifier = 0;
    uint16_t icmpSequence = 0;
    Bytes icmpData;
    // UDP
    uint16_t sourcePort = 0;
    uint16_t destinationPort = 0;
    Bytes udpPayload;
};

// Decodes a frame and lists every departure from the reply layout of the
// interface, section 2.3.2. The frame is the destination address to the end
// of the padding, without its FCS.
Decoded decodeReply(const Bytes& frame, std::vector<std::string>& faults);

// ============================================================================
// Pins
// ============================================================================

// The bench's view of the Ethernet pins of the design
struct PinRefs {
    uint8_t* rxc = nullptr;
    uint8_t* rxControl = nullptr;
    uint8_t* rxData = nullptr;
    const uint8_t* txc = nullptr;
    const uint8_t* txControl = nullptr;
    const uint8_t* txData = nullptr;
    const uint8_t* mdc = nullptr;
    uint8_t* mdio = nullptr;
    const uint8_t* mdioOut = nullptr;
    const uint8_t* mdioEnable = nullptr;
    const uint8_t* phyReset = nullptr;
};

// A frame for the receive pins
struct WireFrame {
    Bytes bytes;                // destination address to payload, no FCS
    int preamble = 7;           // bytes of 8'h55
    bool startByte = true;
    bool badFcs = false;
    int errorByte = -1;         // RX_ER with RX_DV during this byte of bytes
    int gap = kMinimumGap;      // idle byte times before the frame, at least
    Tick notBefore = 0;         // first preamble edge not before this time
    std::string label;
    std::function<void(Tick first, Tick last)> sent;
};

// A frame taken from the transmit pins
struct SeenFrame {
    Bytes preamble;             // bytes up to and with the start byte
    Bytes bytes;                // after the start byte, FCS included
    bool error = false;         // TX_ER during the frame
    int gap = 0;                // idle byte times before it
    Tick first = 0;             // first preamble edge
    Tick last = 0;              // last edge of the frame
};

struct ClockShape {
    Tick origin = 1;
    double halfPeriod = 3840;   // ticks
    double wanderTicks = 0;     // phase wander amplitude
    double wanderPeriod = 1;    // ticks per wander cycle
    uint64_t seed = 1;
    bool randomWalk = false;
};

class RgmiiPort {
public:
    void configure(const ClockShape& shape, const PinRefs& pins);
    Tick next() const;
    // drives the receive pins and samples the transmit pins at `now`
    void service(Tick now);
    // watches TXC after an evaluation of the design
    void afterEval(Tick now);

    void send(WireFrame frame);
    bool transmitting() const { return active_ || !queue_.empty(); }
    double period() const { return 2 * shape_.halfPeriod; }

    std::function<void(const SeenFrame&)> received;
    std::function<void(const WireFrame&, Tick first, Tick last)> transmitted;
    std::function<void(const std::string&)> fault;

private:
    Tick edgeTime(int64_t edge) const;
    void advance();
    bool startFrame(Tick edge);

    ClockShape shape_;
    PinRefs pins_;
    mutable std::vector<double> walk_;   // random-walk phase, drawn as needed

    // transmit side of the host, receive pins of the design
    int64_t edge_ = 0;            // next clock edge, even ones rise
    Tick edgeAt_ = 0;
    Tick dataAt_ = 0;             // half-way from the edge before
    bool dataDue_ = true;         // the data change before edge_ is still due
    std::deque<WireFrame> queue_;
    bool active_ = false;
    WireFrame current_;
    std::vector<uint8_t> symbols_;
    std::vector<uint8_t> errors_;
    size_t position_ = 0;
    int idleBytes_ = 1000;
    Tick firstEdge_ = 0;
    uint8_t byte_ = 0;
    bool valid_ = false;
    bool error_ = false;

    // receive side of the host, transmit pins of the design
    uint8_t lastTxc_ = 0;
    std::deque<std::pair<Tick, bool>> samples_;   // time, rising edge
    bool inFrame_ = false;
    bool risingValid_ = false;
    uint8_t lowNibble_ = 0;
    SeenFrame frame_;
    int gapBytes_ = 1000;
    bool haveRising_ = false;
};

// ============================================================================
// Management PHY
// ============================================================================

struct MdioTransaction {
    int operation = 0;          // 1 write, 2 read
    int phy = 0;
    int reg = 0;
    uint16_t data = 0;
    bool answered = false;      // a read of this PHY, driven back
    Tick start = 0;
    Tick end = 0;
    double mdcPeriodTicks = 0;
    int preambleBits = 0;
};

// A clause 22 PHY at one address, with 32 registers
class MdioPhy {
public:
    explicit MdioPhy(int address);
    void connect(const PinRefs& pins) { pins_ = pins; }
    // follows mdc and resolves mdio after an evaluation of the design
    void afterEval(Tick now);
    bool inReset() const { return pins_.phyReset && !*pins_.phyReset; }

    std::vector<MdioTransaction> transactions;
    std::array<uint16_t, 32> registers{};
    std::function<void(const std::string&)> fault;
    // every rising edge of mdc outside a PHY reset, with the mdio level
    std::function<void(Tick now, int bit)> rose;
    static std::array<uint16_t, 32> resetValues();

private:
    void risingEdge(Tick now, int bit);
    void fallingEdge();
    void resolve();

    int address_;
    PinRefs pins_;
    uint8_t lastMdc_ = 0;
    bool lastReset_ = true;
    int ones_ = 0;
    int position_ = -1;          // bit of the frame after the start, -1 idle
    uint32_t shift_ = 0;
    MdioTransaction current_;
    Tick lastRise_ = -1;
    double periodSum_ = 0;
    int periods_ = 0;
    int drive_ = -1;             // -1 released, else the bit driven
    bool both_ = false;          // master and PHY drive at once
};

} // namespace eth
} // namespace tb

#endif
