// ============================================================================
// ethernet.cpp : packets, RGMII pins and the management PHY
// ============================================================================

#include "ethernet.h"

#include <algorithm>
#include <cmath>
#include <cstdio>

namespace tb {
namespace eth {

// ============================================================================
// Packets
// ============================================================================

std::string macText(const MacAddress& mac)
{
    char text[24];
    std::snprintf(text, sizeof(text), "%02x:%02x:%02x:%02x:%02x:%02x", mac[0], mac[1], mac[2],
                  mac[3], mac[4], mac[5]);
    return text;
}

std::string ipText(uint32_t ip)
{
    char text[20];
    std::snprintf(text, sizeof(text), "%u.%u.%u.%u", ip >> 24, (ip >> 16) & 255, (ip >> 8) & 255,
                  ip & 255);
    return text;
}

// reflected polynomial 32'hEDB88320, as the FCS of IEEE 802.3 clause 3.2.9
uint32_t crc32(const uint8_t* data, size_t length)
{
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t index = 0; index < length; index++) {
        crc ^= data[index];
        for (int bit = 0; bit < 8; bit++)
            crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1)));
    }
    return ~crc;
}

uint16_t internetChecksum(const uint8_t* data, size_t length)
{
    uint32_t sum = 0;
    for (size_t index = 0; index + 1 < length; index += 2)
        sum += uint32_t(data[index] << 8 | data[index + 1]);
    if (length & 1)
        sum += uint32_t(data[length - 1] << 8);
    while (sum >> 16)
        sum = (sum & 0xFFFF) + (sum >> 16);
    return uint16_t(~sum);
}

void put16(Bytes& bytes, uint32_t value)
{
    bytes.push_back(uint8_t(value >> 8));
    bytes.push_back(uint8_t(value));
}

void put32(Bytes& bytes, uint32_t value)
{
    put16(bytes, value >> 16);
    put16(bytes, value & 0xFFFF);
}

uint32_t get16(const Bytes& bytes, size_t at)
{
    return at + 2 <= bytes.size() ? uint32_t(bytes[at] << 8 | bytes[at + 1]) : 0;
}

uint32_t get32(const Bytes& bytes, size_t at)
{
    return get16(bytes, at) << 16 | get16(bytes, at + 2);
}

Bytes concat(std::initializer_list<Bytes> parts)
{
    Bytes result;
    for (const Bytes& part : parts)
        result.insert(result.end(), part.begin(), part.end());
    return result;
}

Bytes ethernetHeader(const MacAddress& destination, const MacAddress& source, uint16_t type)
{
    Bytes bytes(destination.begin(), destination.end());
    bytes.insert(bytes.end(), source.begin(), source.end());
    put16(bytes, type);
    return bytes;
}

Bytes arpPacket(int operation, const Station& sender, const MacAddress& targetMac,
                uint32_t targetIp)
{
    Bytes bytes;
    put16(bytes, 1);
    put16(bytes, kTypeIpv4);
    bytes.push_back(6);
    bytes.push_back(4);
    put16(bytes, uint32_t(operation));
    bytes.insert(bytes.end(), sender.mac.begin(), sender.mac.end());
    put32(bytes, sender.ip);
    bytes.insert(bytes.end(), targetMac.begin(), targetMac.end());
    put32(bytes, targetIp);
    return bytes;
}

Bytes ipv4Packet(uint32_t source, uint32_t destination, int protocol, const Bytes& payload,
                 const IpFields& fields)
{
    Bytes bytes;
    int headerBytes = 4 * fields.headerWords;
    bytes.push_back(uint8_t(fields.version << 4 | (fields.headerWords & 15)));
    bytes.push_back(0);
    put16(bytes, uint32_t(int(headerBytes + payload.size()) + fields.totalLengthDelta));
    put16(bytes, fields.identification);
    put16(bytes, fields.flags);
    bytes.push_back(uint8_t(fields.ttl));
    bytes.push_back(uint8_t(protocol));
    put16(bytes, 0);
    put32(bytes, source);
    put32(bytes, destination);
    while (int(bytes.size()) < headerBytes)
        bytes.push_back(0);
    uint16_t checksum = internetChecksum(bytes.data(), bytes.size());
    if (fields.badChecksum)
        checksum ^= 0x0101;
    bytes[10] = uint8_t(checksum >> 8);
    bytes[11] = uint8_t(checksum);
    bytes.insert(bytes.end(), payload.begin(), payload.end());
    return bytes;
}

Bytes udpDatagram(uint16_t sourcePort, uint16_t destinationPort, const Bytes& payload,
                  int lengthDelta)
{
    Bytes bytes;
    put16(bytes, sourcePort);
    put16(bytes, destinationPort);
    put16(bytes, uint32_t(int(8 + payload.size()) + lengthDelta));
    put16(bytes, 0);
    bytes.insert(bytes.end(), payload.begin(), payload.end());
    return bytes;
}

Bytes icmpMessage(int type, int code, uint16_t identifier, uint16_t sequence, const Bytes& data,
                  bool badChecksum)
{
    Bytes bytes;
    bytes.push_back(uint8_t(type));
    bytes.push_back(uint8_t(code));
    put16(bytes, 0);
    put16(bytes, identifier);
    put16(bytes, sequence);
    bytes.insert(bytes.end(), data.begin(), data.end());
    uint16_t checksum = internetChecksum(bytes.data(), bytes.size());
    if (badChecksum)
        checksum ^= 0x0404;
    bytes[2] = uint8_t(checksum >> 8);
    bytes[3] = uint8_t(checksum);
    return bytes;
}

// ============================================================================
// Reply decoding
// ============================================================================

static MacAddress macAt(const Bytes& bytes, size_t at)
{
    MacAddress mac{};
    for (size_t index = 0; index < 6 && at + index < bytes.size(); index++)
        mac[index] = bytes[at + index];
    return mac;
}

static bool zeroFrom(const Bytes& bytes, size_t from)
{
    for (size_t index = from; index < bytes.size(); index++)
        if (bytes[index])
            return false;
    return true;
}

Decoded decodeReply(const Bytes& frame, std::vector<std::string>& faults)
{
    Decoded decoded;
    auto fault = [&](const std::string& text) { faults.push_back(text); };
    if (frame.size() < 14) {
        fault("frame of " + std::to_string(frame.size()) + " bytes has no Ethernet header");
        return decoded;
    }
    decoded.destination = macAt(frame, 0);
    decoded.source = macAt(frame, 6);
    decoded.type = uint16_t(get16(frame, 12));
    Bytes body(frame.begin() + 14, frame.end());

    // ARP reply
    if (decoded.type == kTypeArp) {
        if (body.size() < 28) {
            fault("ARP packet of " + std::to_string(body.size()) + " bytes");
            return decoded;
        }
        if (get16(body, 0) != 1 || get16(body, 2) != kTypeIpv4 || body[4] != 6 || body[5] != 4)
            fault("ARP hardware or protocol fields wrong");
        decoded.arpOperation = int(get16(body, 6));
        decoded.arpSender.mac = macAt(body, 8);
        decoded.arpSender.ip = get32(body, 14);
        decoded.arpTargetMac = macAt(body, 18);
        decoded.arpTargetIp = get32(body, 24);
        if (!zeroFrom(body, 28))
            fault("ARP reply padding is not zero");
        return decoded;
    }
    if (decoded.type != kTypeIpv4) {
        fault("EtherType " + std::to_string(decoded.type) + " is neither ARP nor IPv4");
        return decoded;
    }

    // IPv4 header, every field of a reply fixed by section 2.3.2
    if (body.size() < 20) {
        fault("IPv4 packet of " + std::to_string(body.size()) + " bytes");
        return decoded;
    }
    if (body[0] != 0x45)
        fault("IPv4 version and header length byte is " + std::to_string(body[0]));
    if (body[1] != 0)
        fault("IPv4 DSCP byte is " + std::to_string(body[1]));
    uint32_t total = get16(body, 2);
    if (total < 20 || total > body.size()) {
        fault("IPv4 total length " + std::to_string(total) + " beyond the frame");
        return decoded;
    }
    if (get16(body, 4) != 0)
        fault("IPv4 identification is not 0");
    if (get16(body, 6) != 0x4000)
        fault("IPv4 flags and fragment offset are not DF alone");
    if (body[8] != 64)
        fault("IPv4 TTL is " + std::to_string(body[8]));
    if (internetChecksum(body.data(), 20) != 0)
        fault("IPv4 header checksum wrong");
    if (!zeroFrom(body, total))
        fault("padding after the IPv4 packet is not zero");
    decoded.protocol = body[9];
    decoded.ipSource = get32(body, 12);
    decoded.ipDestination = get32(body, 16);
    decoded.ipPayload.assign(body.begin() + 20, body.begin() + total);
    const Bytes& payload = decoded.ipPayload;

    if (decoded.protocol == kProtocolIcmp) {
        if (payload.size() < 8) {
            fault("ICMP message of " + std::to_string(payload.size()) + " bytes");
            return decoded;
        }
        decoded.icmpType = payload[0];
        decoded.icmpCode = payload[1];
        decoded.icmpIdentifier = uint16_t(get16(payload, 4));
        decoded.icmpSequence = uint16_t(get16(payload, 6));
        decoded.icmpData.assign(payload.begin() + 8, payload.end());
        if (internetChecksum(payload.data(), payload.size()) != 0)
            fault("ICMP checksum wrong");
        return decoded;
    }
    if (decoded.protocol == kProtocolUdp) {
        if (payload.size() < 8) {
            fault("UDP datagram of " + std::to_string(payload.size()) + " bytes");
            return decoded;
        }
        decoded.sourcePort = uint16_t(get16(payload, 0));
        decoded.destinationPort = uint16_t(get16(payload, 2));
        if (get16(payload, 4) != payload.size())
            fault("UDP length " + std::to_string(get16(payload, 4)) + " disagrees with the IP " +
                  "length, " + std::to_string(payload.size()) + " bytes");
        if (get16(payload, 6) != 0)
            fault("UDP checksum is not 0");
        decoded.udpPayload.assign(payload.begin() + 8, payload.end());
        return decoded;
    }
    fault("IPv4 protocol " + std::to_string(decoded.protocol) + " in a reply");
    return decoded;
}

// ============================================================================
// RGMII port
// ============================================================================

// TXC is edge aligned with its data. The PHY in internal-delay mode takes
// the data 2 ns after each TXC edge.
constexpr Tick kSampleDelay = 1920;

// a frame whose TXC stops for this long is delivered as it stands
constexpr Tick kCutAfter = 48000;

// random-walk steps of the host clock phase
constexpr int64_t kWalkEdges = 512;

void RgmiiPort::configure(const ClockShape& shape, const PinRefs& pins)
{
    shape_ = shape;
    pins_ = pins;
    walk_.clear();
    edge_ = -1;
    advance();
}

void RgmiiPort::advance()
{
    edge_++;
    dataDue_ = true;
    Tick before = edge_ > 0 ? edgeAt_ : edgeTime(0) - Tick(shape_.halfPeriod);
    edgeAt_ = edgeTime(edge_);
    dataAt_ = (before + edgeAt_) / 2;
}

Tick RgmiiPort::edgeTime(int64_t edge) const
{
    double time = double(shape_.origin) + double(edge) * shape_.halfPeriod;
    if (shape_.wanderTicks > 0 && !shape_.randomWalk) {
        time += shape_.wanderTicks *
                std::sin(2.0 * M_PI * double(edge) * shape_.halfPeriod / shape_.wanderPeriod);
    } else if (shape_.wanderTicks > 0) {
        // steps of up to an eighth of the amplitude, held inside it
        std::vector<double>& walk = walk_;
        size_t step = size_t(edge / kWalkEdges);
        while (walk.size() <= step + 1) {
            uint64_t state = (shape_.seed + 1) * 0x9E3779B97F4A7C15ull ^ (walk.size() + 1);
            state ^= state >> 31;
            state *= 0xBF58476D1CE4E5B9ull;
            state ^= state >> 27;
            double draw = double(state % 2001) / 1000.0 - 1.0;
            double last = walk.empty() ? 0.0 : walk.back();
            double value = last + draw * shape_.wanderTicks / 8.0;
            value = std::max(-shape_.wanderTicks, std::min(shape_.wanderTicks, value));
            walk.push_back(value);
        }
        double fraction = double(edge % kWalkEdges) / double(kWalkEdges);
        time += walk[step] + (walk[step + 1] - walk[step]) * fraction;
    }
    return Tick(std::llround(time));
}

Tick RgmiiPort::next() const
{
    Tick next = dataDue_ ? dataAt_ : edgeAt_;
    if (!samples_.empty())
        next = std::min(next, samples_.front().first);
    return next;
}

void RgmiiPort::send(WireFrame frame)
{
    queue_.push_back(std::move(frame));
}

// The first queued frame that is due goes out, so a frame held for a time
// of its own does not hold back the frames queued after it.
bool RgmiiPort::startFrame(Tick edge)
{
    auto due = std::find_if(queue_.begin(), queue_.end(),
                            [edge](const WireFrame& frame) { return frame.notBefore <= edge; });
    if (due == queue_.end() || idleBytes_ < due->gap)
        return false;
    current_ = std::move(*due);
    queue_.erase(due);
    symbols_.clear();
    errors_.clear();
    for (int index = 0; index < current_.preamble; index++)
        symbols_.push_back(0x55);
    if (current_.startByte)
        symbols_.push_back(0xD5);
    size_t header = symbols_.size();
    symbols_.insert(symbols_.end(), current_.bytes.begin(), current_.bytes.end());
    uint32_t fcs = crc32(current_.bytes.data(), current_.bytes.size());
    if (current_.badFcs)
        fcs ^= 0x00010000u;
    for (int index = 0; index < 4; index++)
        symbols_.push_back(uint8_t(fcs >> (8 * index)));
    errors_.assign(symbols_.size(), 0);
    if (current_.errorByte >= 0 && header + size_t(current_.errorByte) < errors_.size())
        errors_[header + size_t(current_.errorByte)] = 1;
    position_ = 0;
    active_ = true;
    firstEdge_ = edge;
    return true;
}

void RgmiiPort::service(Tick now)
{
    // transmit pins of the design
    while (!samples_.empty() && samples_.front().first <= now) {
        bool rising = samples_.front().second;
        Tick time = samples_.front().first;
        samples_.pop_front();
        uint8_t control = *pins_.txControl & 1;
        uint8_t data = *pins_.txData & 15;
        if (rising) {
            risingValid_ = control;
            lowNibble_ = data;
            haveRising_ = true;
            continue;
        }
        if (!haveRising_)
            continue;
        haveRising_ = false;
        bool error = (control ^ uint8_t(risingValid_)) != 0;
        uint8_t byte = uint8_t(lowNibble_ | data << 4);
        if (risingValid_) {
            if (!inFrame_) {
                inFrame_ = true;
                frame_ = SeenFrame();
                frame_.gap = gapBytes_;
                frame_.first = time - shape_.halfPeriod - kSampleDelay;
            }
            bool started = !frame_.preamble.empty() && frame_.preamble.back() == 0xD5;
            (started ? frame_.bytes : frame_.preamble).push_back(byte);
            frame_.error = frame_.error || error;
            frame_.last = time - kSampleDelay;
            continue;
        }
        if (error && fault)
            fault("TX_ER without TX_EN outside a frame");
        if (inFrame_) {
            inFrame_ = false;
            gapBytes_ = 1;
            if (received)
                received(frame_);
        } else {
            gapBytes_++;
        }
    }
    if (inFrame_ && now - frame_.last > kCutAfter) {
        inFrame_ = false;
        gapBytes_ = 0;
        haveRising_ = false;
        if (received)
            received(frame_);
    }

    // receive pins of the design
    Tick edge = edgeAt_;
    if (dataDue_) {
        if (now < dataAt_)
            return;
        dataDue_ = false;
        if (edge_ % 2 == 0) {
            if (!active_ && !queue_.empty())
                startFrame(edge);
            if (active_) {
                byte_ = symbols_[position_];
                error_ = errors_[position_] != 0;
                valid_ = true;
            } else {
                byte_ = 0;
                error_ = false;
                valid_ = false;
                idleBytes_++;
            }
            *pins_.rxControl = valid_;
            *pins_.rxData = byte_ & 15;
        } else {
            *pins_.rxControl = uint8_t(valid_ ^ error_);
            *pins_.rxData = byte_ >> 4;
        }
    }
    if (now < edge)
        return;
    *pins_.rxc = edge_ % 2 == 0;
    bool ended = edge_ % 2 == 1 && active_ && ++position_ == symbols_.size();
    advance();
    if (ended) {
        active_ = false;
        idleBytes_ = 0;
        if (transmitted)
            transmitted(current_, firstEdge_, edge);
        if (current_.sent)
            current_.sent(firstEdge_, edge);
    }
}

// A PHY held in reset sends nothing to the wire.
void RgmiiPort::afterEval(Tick now)
{
    uint8_t txc = *pins_.txc & 1;
    bool reset = pins_.phyReset && !(*pins_.phyReset & 1);
    if (txc != lastTxc_ && !reset)
        samples_.emplace_back(now + kSampleDelay, txc != 0);
    if (reset) {
        inFrame_ = false;
        haveRising_ = false;
    }
    lastTxc_ = txc;
}

// ============================================================================
// Management PHY
// ============================================================================

std::array<uint16_t, 32> MdioPhy::resetValues()
{
    std::array<uint16_t, 32> values{};
    values[0] = 0x1140;
    values[1] = 0x796D;
    values[2] = 0x0141;
    values[3] = 0x0DD1;
    return values;
}

MdioPhy::MdioPhy(int address) : address_(address)
{
    registers = resetValues();
}

void MdioPhy::resolve()
{
    bool master = pins_.mdioEnable && (*pins_.mdioEnable & 1);
    bool both = master && drive_ >= 0;
    if (both && !both_ && fault)
        fault("mdio driven by the master and the PHY at once");
    both_ = both;
    uint8_t level = master ? (*pins_.mdioOut & 1) : drive_ >= 0 ? uint8_t(drive_) : 1;
    *pins_.mdio = level;
}

void MdioPhy::afterEval(Tick now)
{
    if (!pins_.mdc)
        return;
    bool reset = inReset();
    if (reset && !lastReset_) {
        registers = resetValues();
        position_ = -1;
        ones_ = 0;
        drive_ = -1;
    }
    lastReset_ = reset;
    resolve();

    uint8_t mdc = *pins_.mdc & 1;
    if (mdc != lastMdc_ && !reset) {
        if (mdc)
            risingEdge(now, *pins_.mdio & 1);
        else
            fallingEdge();
        resolve();
    }
    lastMdc_ = mdc;
}

// Bit positions after the preamble: 0 and 1 start, 2 and 3 operation, 4 to 8
// PHY address, 9 to 13 register, 14 and 15 turnaround, 16 to 31 data.
void MdioPhy::risingEdge(Tick now, int bit)
{
    if (rose)
        rose(now, bit);
    if (lastRise_ >= 0 && position_ >= 0) {
        periodSum_ += double(now - lastRise_);
        periods_++;
    }
    lastRise_ = now;

    if (position_ < 0) {
        if (bit) {
            ones_++;
            return;
        }
        if (ones_ >= 32) {
            position_ = 0;
            current_ = MdioTransaction();
            current_.start = now;
            current_.preambleBits = ones_;
            shift_ = 0;
            periodSum_ = 0;
            periods_ = 0;
        } else if (ones_ > 0 && fault) {
            fault("MDIO frame after a preamble of " + std::to_string(ones_) + " bits");
        }
        ones_ = 0;
        return;
    }

    position_++;
    bool read = current_.operation == 2;
    bool released = !(pins_.mdioEnable && (*pins_.mdioEnable & 1));
    if (position_ == 1 && bit != 1) {
        if (fault)
            fault("MDIO start field is not 01");
        position_ = -1;
        return;
    }
    if (position_ >= 2 && position_ <= 13) {
        shift_ = shift_ << 1 | uint32_t(bit);
        if (position_ == 3) {
            current_.operation = int(shift_ & 3);
            if (current_.operation != 1 && current_.operation != 2 && fault)
                fault("MDIO operation field " + std::to_string(current_.operation));
        }
        if (position_ == 8)
            current_.phy = int(shift_ & 31);
        if (position_ == 13) {
            current_.reg = int(shift_ & 31);
            shift_ = 0;
        }
        return;
    }
    if (read && position_ >= 14 && !released && fault)
        fault("MDIO master drives mdio at bit " + std::to_string(position_) +
              " of a read, where it must be released");
    if (!read && position_ == 14 && bit != 1 && fault)
        fault("MDIO write turnaround is not 10");
    if (!read && position_ == 15 && bit != 0 && fault)
        fault("MDIO write turnaround is not 10");
    if (position_ >= 16) {
        shift_ = shift_ << 1 | uint32_t(bit);
        if (position_ == 31) {
            current_.data = uint16_t(shift_);
            current_.end = now;
            current_.mdcPeriodTicks = periods_ ? periodSum_ / periods_ : 0;
            current_.answered = read && current_.phy == address_;
            if (!read && current_.phy == address_)
                registers[size_t(current_.reg)] = current_.data;
            transactions.push_back(current_);
            position_ = -1;
            ones_ = 0;
        }
    }
}

// The PHY drives its read bits from the falling edge before the rising
// edge that samples them.
void MdioPhy::fallingEdge()
{
    if (position_ < 0 || current_.operation != 2 || current_.phy != address_) {
        drive_ = -1;
        return;
    }
    if (position_ == 14)
        drive_ = 0;
    else if (position_ >= 15 && position_ <= 30)
        drive_ = (registers[size_t(current_.reg)] >> (30 - position_)) & 1;
    else
        drive_ = -1;
}

} // namespace eth
} // namespace tb
