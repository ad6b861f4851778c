=====================================
Slice Correlator Image: Interface
=====================================

1 Design
========

This document gives what is seen at the pins and at the registers of the
slice correlator image. The processing itself, the frame formats and the
event schedule are defined in the specification and are referred to by
section.

Every register is reached through one register bus in the control domain.
The bus has a single master port, 32-bit word addresses and 32-bit data. A
registered decode tree routes each access either to the control domain
registers or to one of six bridges, one for the event domain, one for the
algorithm domain and one for each of the four word domains. A bridge carries
the access across with a request and acknowledge handshake and answers with
an error at once while its domain is known to be in reset. Counters count in
the clock domain of the unit that produces their pulses and are read through
the bridge of that domain.

The bus master is the register protocol engine behind the RGMII Ethernet
MAC (section 2.3). It takes one UDP request at a time from the host, runs its
operations on the bus in order and sends one reply.

2 Pins and Frames
=================

2.1 Pin Table
-------------

The pins are placed by ``pnr/gen_pins.py``, which writes ``pnr/pfcorr.lpf``
from the Trellis I/O database, and the table below is taken from that file.
The lanes and the machine clock use banks 2, 3, 6 and 7 at 2.5 V, and the
Ethernet pins use bank 1 at 2.5 V. An LVDS pair is one port, placed by its
true ball, and its complement ball is listed beside it. Input pairs have the
100 Ω on-die termination. Output lanes use A/B pairs with true LVDS outputs.
Where the generated file and this table differ, the generated file is
correct and the table is out of date.

============ ===== ================= ==== ==== ====== ===================================
Port         Dir   I/O standard      Bank Ball N ball Use
============ ===== ================= ==== ==== ====== ===================================
rx_lane[0]   in    LVDS, 100 Ω       7    B5   C5     W0, tracks
rx_lane[1]   in    LVDS, 100 Ω       7    A3   B3     W0, tracks
rx_lane[2]   in    LVDS, 100 Ω       7    C3   D3     W0, tracks
rx_lane[3]   in    LVDS, 100 Ω       7    F4   E3     W0, tracks
rx_lane[4]   in    LVDS, 100 Ω       7    E5   F5     W0, tracks
rx_lane[5]   in    LVDS, 100 Ω       7    A2   B1     W0, tracks
rx_lane[6]   in    LVDS, 100 Ω       2    E16  F16    W2, tracks
rx_lane[7]   in    LVDS, 100 Ω       2    E18  F18    W2, tracks
rx_lane[8]   in    LVDS, 100 Ω       2    G16  H16    W2, tracks
rx_lane[9]   in    LVDS, 100 Ω       2    H18  H17    W2, tracks
rx_lane[10]  in    LVDS, 100 Ω       2    J17  J16    W2, tracks
rx_lane[11]  in    LVDS, 100 Ω       2    K16  K17    W2, tracks
rx_lane[12]  in    LVDS, 100 Ω       6    H1   K1     W1, EM clusters
rx_lane[13]  in    LVDS, 100 Ω       6    L4   L5     W1, EM clusters
rx_lane[14]  in    LVDS, 100 Ω       3    N18  P17    W3, EM clusters
rx_lane[15]  in    LVDS, 100 Ω       3    R16  R17    W3, EM clusters
rx_lane[16]  in    LVDS, 100 Ω       6    N4   P5     W1, hadronic clusters
rx_lane[17]  in    LVDS, 100 Ω       6    N3   M3     W1, hadronic clusters
rx_lane[18]  in    LVDS, 100 Ω       3    P19  P18    W3, hadronic clusters
rx_lane[19]  in    LVDS, 100 Ω       3    P20  R20    W3, hadronic clusters
rx_lane[20]  in    LVDS, 100 Ω       6    L3   L2     W1, muons, vertex
rx_lane[21]  in    LVDS, 100 Ω       6    N2   M1     W1, muons, vertex
rx_lane[22]  in    LVDS, 100 Ω       3    T20  U20    W3, muons, vertex
rx_lane[23]  in    LVDS, 100 Ω       3    T19  R18    W3, muons, vertex
tx_lane[0]   out   LVDS              7    C4   B4     W0, output lane
tx_lane[1]   out   LVDS              7    E4   D5     W0, output lane
tx_lane[2]   out   LVDS              6    K2   J1     W1, output lane
tx_lane[3]   out   LVDS              6    M4   N5     W1, output lane
tx_lane[4]   out   LVDS              2    D18  E17    W2, output lane
tx_lane[5]   out   LVDS              2    F17  G18    W2, output lane
tx_lane[6]   out   LVDS              3    N16  M17    W3, output lane
tx_lane[7]   out   LVDS              3    N19  N20    W3, output lane
machine_clk  in    LVDS, 100 Ω       3    U16  T17    40 MHz machine clock, PLL reference
event_marker in    LVDS, 100 Ω       3    U18  U17    event marker, machine clock domain
ref_clk_125  in    LVCMOS25          1    B12         125 MHz control clock, PCLKT1_0
rgmii_rxc    in    LVCMOS25          1    D11         125 MHz receive clock, PCLKT1_1
rgmii_rx_ctl in    LVCMOS25          1    A12         receive control
rgmii_rxd[0] in    LVCMOS25          1    A13         receive data
rgmii_rxd[1] in    LVCMOS25          1    B13         receive data
rgmii_rxd[2] in    LVCMOS25          1    C13         receive data
rgmii_rxd[3] in    LVCMOS25          1    D13         receive data
rgmii_txc    out   LVCMOS25, fast    1    E13         transmit clock
rgmii_tx_ctl out   LVCMOS25, fast    1    A14         transmit control
rgmii_txd[0] out   LVCMOS25, fast    1    C14         transmit data
rgmii_txd[1] out   LVCMOS25, fast    1    D14         transmit data
rgmii_txd[2] out   LVCMOS25, fast    1    E14         transmit data
rgmii_txd[3] out   LVCMOS25, fast    1    A15         transmit data
mdc          out   LVCMOS25, fast    1    B15         management clock
mdio         inout LVCMOS25, pull-up 1    C15         management data
phy_reset_n  out   LVCMOS25, fast    1    D15         PHY reset, active low
============ ===== ================= ==== ==== ====== ===================================

2.2 Frames
----------

Input and output lanes run at 480 Mb/s without line coding and carry one
432-bit frame per event, back to back. The frame layout and its CRC are
defined in section 4.2 of the specification, the output status byte in
section 4.3, the placement of candidates on the output lanes in section 4.4,
receiver alignment in section 4.5 and the bit stream of a lane in section
4.6. The object words are defined in section 3. The event marker is high for
one machine cycle at the first bunch crossing of every slice event (section
7.2). Output frames start at the word phase of section 7.3, and the latency
from the first input word to the last output word is budgeted in section
8.1.

2.3 Ethernet
------------

The Ethernet port connects to an external 1000BASE-T PHY over RGMII. The
board runs at 1 Gb/s full duplex only. The PHY is assumed to be strapped for
internal-delay mode on both directions, so RXC arrives centred in the
receive data eye and the image sends TXC edge aligned with its data. This
strapping is a board setting that this image assumes and cannot check.

The MAC receive side runs on rgmii_rxc, the Ethernet receive domain. It
captures rgmii_rx_ctl and rgmii_rxd with IDDRX1F, the rising edge carrying
bits 3:0 of a byte with RX_DV and the falling edge bits 7:4 with RX_DV xor
RX_ER. Frames pass through a dual-clock frame FIFO of 4096 bytes into the
control domain, where the protocol engine reads them. The transmit side runs
on the control clock and drives rgmii_tx_ctl, rgmii_txd and rgmii_txc
through ODDRX1F.

2.3.1 Frames Received
~~~~~~~~~~~~~~~~~~~~~

A frame starts with one to seven preamble bytes of 8'h55 and the start
byte 8'hD5, and its length counts from the destination address to the end
of the FCS. Every frame is judged by the checks below, in this order, and
counted once under the first check it fails. A frame that passes all of them
is handed to the protocol engine without its FCS, and counted in RX_FRAMES
when the engine takes its last byte. RX_ER while RX_DV is low (false
carrier) is ignored and not counted.

==== ==================================================== =================
Step Check                                                Counter if failed
==== ==================================================== =================
1    RX_DV rises on one to seven bytes of 8'h55 followed  RX_PHY_ERRORS
     by 8'hD5, and RX_ER is clear while RX_DV is high
2    at least 64 bytes                                    RX_RUNTS
3    at most 1518 bytes                                   RX_OVERSIZE
4    FCS correct                                          RX_FCS_ERRORS
5    room in the frame FIFO for each byte as it arrives,  RX_OVERFLOWS
     judged against what the protocol engine has read
==== ==================================================== =================

The protocol engine then looks at the frame, as listed below. A frame that
is not answered is counted once under the first reason that applies.

============================================================ ===================
Frame                                                        Outcome
============================================================ ===================
destination neither the board's MAC address nor broadcast    RX_ADDRESS_DROPS
broadcast, and not an ARP request of the form below,         RX_ADDRESS_DROPS
whatever its target IP address
EtherType other than 16'h0806 (ARP) and 16'h0800 (IPv4)      RX_PROTOCOL_DROPS
ARP request (hardware type 1, protocol 16'h0800, lengths 6   ARP reply, counted
and 4, operation 1) for the board's IP address               in ARP_REPLIES
any other ARP frame, broadcast requests for another IP       RX_PROTOCOL_DROPS
address included
IPv4 with version not 4, header length not 5 words, header   RX_IP_ERRORS
checksum wrong, total length below 28 or beyond the frame,
more-fragments flag set or fragment offset not 0
IPv4 to another destination address                          RX_IP_ADDRESS_DROPS
IPv4 protocol other than 1 (ICMP) and 17 (UDP)               RX_PROTOCOL_DROPS
ICMP echo request (type 8, code 0) with a correct ICMP       echo reply, counted
checksum                                                     in ICMP_REPLIES
ICMP echo request with a wrong ICMP checksum                 RX_IP_ERRORS
any other ICMP message, whatever its checksum                RX_PROTOCOL_DROPS
UDP with a length field that disagrees with the IP length    RX_IP_ERRORS
UDP to a port other than 50001                               RX_PORT_DROPS
UDP to port 50001                                            register protocol,
                                                             section 4
============================================================ ===================

Bytes after the IP total length are padding and are ignored. The UDP
checksum of a request is not checked, since the FCS covers the link.

2.3.2 Frames Sent
~~~~~~~~~~~~~~~~~

Every reply goes to the source MAC address, IP address and port of the frame
it answers, from the board's MAC and IP address. The board keeps no ARP cache
and sends nothing unasked. Its replies are laid out as follows.

========== ===========================================================
Reply      Content
========== ===========================================================
ARP        operation 2, sender the board's MAC and IP address, target
           the requester's MAC and IP address from the request
ICMP echo  type 0, code 0, identifier, sequence number and data of the
           request, checksum recomputed
UDP        source port 50001, UDP checksum 0, payload of section 4.1
all IPv4   version 4, header length 5, DSCP 0, identification 0, flag
           DF set, TTL 64, header checksum computed
========== ===========================================================

The MAC sends seven preamble bytes and the start byte, pads a frame shorter
than 60 bytes with zeros, appends the FCS and leaves at least 12 byte times
of idle before the next frame. TX_EN is never set during the gap. TX_FRAMES
counts every frame sent.

The protocol engine handles one frame at a time. Frames that arrive meanwhile
wait in the frame FIFO, which holds two frames of the largest size. A frame
that finds no room is dropped as in step 5 above, so a host must not send a
second request before it has the reply to the first. ARP and echo requests
that arrive back to back at the minimum gap of 12 byte times are each
answered while the FIFO has room.

2.3.3 PHY Reset and Management
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

phy_reset_n is low from configuration for 1,250,000 control cycles (10 ms),
and while CONTROL bit 7 (PHY_RESET) is set. 10 ms is an assumed PHY figure.
A control reset does not restart this count, so a software reset of the
board keeps the link up. The MAC does not wait for the PHY: it receives and
sends whenever its own domain is out of reset.

The management interface is a clause 22 MDIO master on mdc and mdio, driven
through the MDIO register (section 5.4). mdc runs at 2.5 MHz, the control
clock divided by 50, and a transaction takes 64 mdc periods (25.6 µs)
with a 32-bit preamble. mdio is driven on the falling edge of mdc and
sampled on its rising edge. It is released during the turnaround and data of
a read, and between transactions, where the pull-up holds it high. mdc is
low between transactions.

2.3.4 Ethernet Receive Reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Ethernet receive domain has a reset of its own. It is asserted while the
control domain is in reset, and for 256 control cycles starting 1024 control
cycles after the bus acknowledge of a write of 1 to CONTROL bit 6
(ETH_RX_RESET), so that the reply to that write leaves first. A receive reset also resets the control side of
the frame FIFO, because it resets both ends of the crossing, as follows:

- a frame being received and every frame waiting in the FIFO are dropped
  without being counted;
- a frame that the engine is reading when the reset reaches the control side
  is cut off and dropped without being counted, and the engine sees its end
  as one beat with rx_last and rx_drop;
- a frame that the protocol engine has already read whole is handled as
  usual, and a request being executed or replied to goes on;
- ETH_RX_RESETS counts the receive resets, control resets excluded;
- the receive domain leaves reset within 4 receive clock cycles after the
  reset ends in the control domain, and a frame whose first preamble byte
  arrives after that is received as usual;
- the rest of a frame that is still arriving when the reset ends is dropped,
  and it is counted at most once, in RX_PHY_ERRORS.

A control reset resets the receive domain, the frame FIFO, the transmit
side, the protocol engine and the MDIO master, which first finishes a
management frame under way (section 6). A frame being sent is cut off by
TX_EN falling, without TX_ER, a request in execution is abandoned without a
reply, LAST and the stored reply are cleared, and the MAC and IP addresses
return to their reset values. The first frame that arrives after the receive
domain has left reset is received and answered as usual.

3 Register Bus
==============

3.1 Master Port
---------------

The master port is in the control domain (125 MHz). Its signals are listed
below.

======== === ===== ===========================================
Signal   Dir Width Meaning
======== === ===== ===========================================
cb_req   in  1     one-cycle strobe that starts an access
cb_we    in  1     1 for a write, sampled with cb_req
cb_addr  in  32    word address, sampled with cb_req
cb_wdata in  32    write data, sampled with cb_req
cb_ack   out 1     one-cycle strobe that ends the access
cb_err   out 1     valid with cb_ack, 1 when the access failed
cb_rdata out 32    valid with cb_ack, read data, or the answer
                   code when cb_err is 1
======== === ===== ===========================================

A master raises cb_req for one cycle with cb_we, cb_addr and cb_wdata valid
in that cycle. Exactly one cb_ack follows. Only one access is outstanding,
and cb_req must stay low until the cycle after cb_ack, so a new access may
start in the cycle that follows the acknowledge. A request made while an
access is outstanding is ignored. While the control domain is in reset, every
request is answered in the next cycle with cb_err set and the RESET code.

3.2 Answer Codes
----------------

When cb_err is set, cb_rdata[2:0] holds one of the codes below and the other
bits are 0. An access that fails has no effect, except where section 6 says
otherwise.

==== ======= ===================================================
Code Name    Meaning
==== ======= ===================================================
0    OK      executed
1    RESET   the target domain or lane is in reset, or entered
             reset during the access
2    TIMEOUT no answer from the domain within 8192 control
             cycles, or no answer from a lane memory within 64
             word cycles
3    ADDRESS no register at this address
4    ACCESS  write to a read-only register, read of a write-only
             window, or a value out of range
5    BUSY    the memory or port is in use and the access was not
             executed
==== ======= ===================================================

3.3 Bridges
-----------

Each bridge has a control half and a domain half. The control half holds the
address, write flag and write data stable and raises a request level. The
domain half sees the request through a two-flop synchronizer, takes the held
values on its rising edge, executes the access in its domain and raises an
acknowledge level with the read data and answer code held stable. The
control half takes them on the synchronized acknowledge and drops the
request, and the domain half then drops the acknowledge. No multi-bit value
is sampled without this qualifier.

The control half decides with what it knows in the control domain. A domain
is known to be in reset while its CONTROL bit is set or while the clock and
reset unit holds it in reset after a clock loss, a PLL unlock or at start-up.
An access to such a domain is refused with RESET at once. When neither is
set, but the domain half has not yet reported that it is out of reset, the
release is still crossing and the access is held until the domain half is
ready. The first access after a reset ends therefore waits a few cycles and
is then executed.
If the domain enters reset while an access is in flight, the access ends with
RESET.

A domain that gives no acknowledge within 8192 control cycles (65.5 µs) ends
the access with TIMEOUT. The bridge then refuses every access to that domain
with TIMEOUT at once until the domain has been through a reset, because its
domain half may still hold the old request. Timeouts arise only from a stopped
domain clock that is not announced as a hold, since every wait inside a
domain is bounded well below this limit.

The control half takes the address, write flag and write data on its start
alone, which the bus sequencer gives only while every bridge is idle. The
domain half registers the counter clear it gives its domain's counters, so a
clear reaches them one domain cycle after the bridge half sees it.

The edge detector of the domain half leaves reset as if the request were
already seen, so a request that is still high across a domain reset is never
executed twice. A control reset resets both halves. The domain halves stay in
reset for 32 control cycles after the control reset ends, long enough for the
40 MHz event domain to see it, and accesses to the domains are held over this
time.

The cycles from cb_req to cb_ack are given below. The counter rows are the
bounds of section 3.4 with the bus overhead, and the register-block bench
checks the control bank's; the other rows are as measured by that bench.

================================================ ============================
Target                                           Cycles from cb_req to cb_ack
================================================ ============================
control domain register                          3
counter in the control bank                      4 to 14
counter in the protocol bank                     4 to 22
refused at once (RESET, ADDRESS, blocked bridge) 3 to 5
register behind a 120 MHz bridge                 12 to 18
lane memory word, with the lane answering        18 to 24
in 2 word cycles
register behind the 40 MHz event bridge          24 to 31
================================================ ============================

3.4 Counters
------------

Every counter is 32 bits wide and saturates at 32'hFFFF_FFFF. A unit gives a
one-cycle pulse in its own clock for each increment, except the regionizer,
which gives the drops and invalidations of a region as counts, once per
region and event. The counters of one
domain are kept in one LUT RAM of N entries, and one entry is visited per
cycle in turn. A pulse waits in a pending count of its source until the
entry comes round. The banks and the pulse rates they accept are listed
below.

========== ==== ====================================================
Bank       N    Pulses accepted per source
========== ==== ====================================================
control    8    one per 8 cycles (CLOCK_LOSSES and the MAC counters)
protocol   16   one per 16 cycles (protocol engine counters)
algorithm  38   a count of up to 63 per region and event for DROPS and
                INVALIDATED, one per 38 cycles for the others
word       33   three per 33 cycles for SCHEDULE_ERRORS, one per 33
                cycles for the others
========== ==== ====================================================

A visit fetches the entry, clamps the amount to add and writes the sum back
in three cycles. A read is answered with the value written back at the next
visit of its entry, so it waits at most N + 3 cycles of the domain clock. A counter is
cleared by COUNTER_CLEAR, by a control reset and by a reset of its own
domain. A clear sweeps the whole bank in N cycles, and reads are held until
the sweep ends. Lane resets do not clear counters.

4 Register Protocol over UDP
============================

4.1 Packets
-----------

The protocol uses one UDP port, 50001, with one request and one reply per
datagram. Every field is a 32-bit word sent most significant byte first. A
request starts with the header below.

==== ===== ========== ========================================
Word Bits  Field      Value
==== ===== ========== ========================================
0    31:16 magic      16'h5046
     15:12 version    1
     11:8  type       0 request, 1 status request
     7:0   operations 1 to 255 for a request, 0 for a status
                      request
1    31:0  identifier request identifier
2 on       operations one after another, in the order executed
==== ===== ========== ========================================

Each operation is laid out as follows.

==== ===== ======== ==========================================
Word Bits  Field    Value
==== ===== ======== ==========================================
0    31:28 opcode   1 read, 2 write
     27:16 reserved 0
     15:0  count    number of words N, 1 to 256
1    31:0  address  first word address, incremented by one per
                    word
2 on       data     N write data words, for a write only
==== ===== ======== ==========================================

A request holds at most 368 words, the UDP payload of a 1500-byte frame, and
so does its reply. A request whose reply could exceed 368 words is
malformed. The board answers to the source address and port of the request. The reply
starts with the header below.

==== ===== ========== ===========================================
Word Bits  Field      Value
==== ===== ========== ===========================================
0    31:16 magic      16'h5046
     15:12 version    1
     11:8  type       8 reply, 9 status reply
     7:0   result     0 executed or a status reply, 1 out of sequence,
                      2 malformed
1    31:0  identifier identifier of the request answered
2 on       results    executed: one result per operation run
                      out of sequence or status: the board's last
                      identifier, then a word with bit 0 set when
                      an identifier is stored
                      malformed: nothing
==== ===== ========== ===========================================

For an executed request, each operation that was run gives one result, laid
out as follows.

==== ===== ======== ======================================
Word Bits  Field    Value
==== ===== ======== ======================================
0    31:28 opcode   as in the request
     27:24 reserved 0
     23:20 code     answer code of the last word executed
     19:16 reserved 0
     15:0  done     number of words executed without error
1 on       data     the words read, for a read only
==== ===== ======== ======================================

Operations are executed in order, one bus access per word. Execution stops
at the first word that fails. The result of that operation carries the code,
and the operations after it are neither run nor listed. The number of
results follows from the length of the reply.

A request is malformed when its magic, version or type is wrong, when the
operations field is 0 in a request or not 0 in a status request, when a
status request is not exactly two words long, when an opcode is not 1 or 2,
when a count is 0 or above 256, when the datagram length is not a multiple
of four bytes or does not match its operations, or when its reply could
exceed 368 words with every read at its full count. The reserved bits of an
operation are ignored. The form of a request is checked before its
identifier, so a malformed request is answered malformed whatever its
identifier. Its reply has type 8 whatever the type of the request, and
carries the identifier of the request, or 0 when the datagram is too short
to hold one. Nothing of a malformed request is executed, and it is not
stored.

4.2 Request Identifier
----------------------

The board keeps the identifier of the last request it executed, LAST, and
the reply it sent to it. Every request is handled by its identifier as
follows.

================================== ==============================================
Identifier of a request            Board action
================================== ==============================================
equal to LAST                      sends the stored reply again, executes nothing
LAST + 1 (modulo 2^32), or no LAST executes, stores the identifier as LAST and
stored                             the reply, sends the reply
any other value                    executes nothing, answers out of sequence
================================== ==============================================

A status request is answered whatever its identifier, executes nothing and
changes neither LAST nor the stored reply. Its reply carries LAST, which
reads 0 while no identifier is stored, and the stored flag.

Between control resets, these rules make every request execute at most once
over a network that loses, duplicates and reorders datagrams. A late copy of
an older request has an identifier below LAST and is refused, where a rule
that only compared with LAST would execute it again. A control reset clears
LAST and the stored reply, so a copy of a request sent before it that
arrives after it is executed again. The host follows the rules below.

=============================== ===========================================
Rule                            Value
=============================== ===========================================
requests outstanding            one
resend after                    10 ms without a reply, same identifier and
                                content
new request                     identifier LAST + 1, once the reply to LAST
                                has arrived
reply with another identifier   discarded
out of sequence for the current status request, then continue from the
identifier                      returned LAST + 1
=============================== ===========================================

A request whose replies were all lost, and which was then abandoned, may or
may not have been executed. The host reads back what it needs to know. Two
hosts that use one board at the same time break the sequence, and one of
them is answered out of sequence.

4.3 Checked Properties
----------------------

``formal/regproto.m`` models one host and the board over two channels that
lose, duplicate and reorder messages, with three requests and two messages in
flight per direction. It checks that no request is executed twice, that
every reply the host accepts carries the result of its own request and that
the session always can complete. The same model with the rule that only
compares with LAST fails the first check, with a late copy of request 0
executed after request 1. The model leaves out identifier wrap, status
requests, board resets and the content of operations. Its results are
recorded in ``runs/formal.md``.

5 Register Map
==============

5.1 Address Map
---------------

Addresses are word addresses. The blocks are placed as follows. Any address
outside them, and any hole inside them, answers ADDRESS.

========================== ================================ ================
Word address               Block                            Domain
========================== ================================ ================
32'h0000_0000–0000_003F    global registers                 control
32'h0000_0040–0000_007F    event registers                  event
32'h0000_0080–0000_00FF    Ethernet registers               control
32'h0000_1000–0000_10FF    algorithm registers and counters algorithm
32'h0000_1200–0000_13FF    weight table window              algorithm
32'h0000_3000 + 32'h100·w  word domain w (0–3)              word w
32'h0010_0000 + 32'h1000·L input lane L (0–23)              word domain of L
32'h0020_0000 + 32'h1000·K output lane K (0–7)              word domain K/2
========================== ================================ ================

Lanes are reached by their lane number. The bus sends each lane to the word
domain of its bank (microarchitecture section 3). In the tables below, R is
read only, W write only, RW read and write, and C a read-only counter of
section 3.4. Unused bits read 0 and are ignored on writes.

5.2 Global Registers
--------------------

The global registers are listed below.

======= ============ ====== ============= ======= ===============================
Address Name         Access Reset         Domain  Content
======= ============ ====== ============= ======= ===============================
32'h000 ID           R      32'h5046_4352 control image identifier
32'h001 VERSION      R      32'h0001_0000 control [31:16] major, [15:0] minor
32'h002 GRADE        R      see text      control [7:0] speed grade, [15:8]
                                                  algorithm clock in MHz, [23:16]
                                                  algorithm cycles per event
32'h003 BUILD        R      build value   control BUILD_ID parameter set at
                                                  synthesis
32'h004 CONTROL      RW     0             control software resets and commands,
                                                  see below
32'h005 LANE_RESET   RW     0             control [23:0] bit L holds input lane L
                                                  in reset
32'h006 STATUS       R      none          control clocks and domains, see below
32'h007 SCRATCH      RW     0             control free for bus tests
32'h008 CLOCK_LOSSES C      0             control machine clock losses
======= ============ ====== ============= ======= ===============================

GRADE reads 32'h006C_7808 on grade 8 and 32'h005A_6407 on grade 7. The
CONTROL bits are listed below. Reads return the reset bits, and the command
bits read 0.

====== ============= ====== =====================================
Bits   Name          Access Meaning
====== ============= ====== =====================================
0      EVENT_RESET   RW     holds the event domain in reset
1      ALGO_RESET    RW     holds the algorithm domain in reset
5:2    WORD_RESET    RW     bit 2+w holds word domain w in reset
6      ETH_RX_RESET  W      resets the Ethernet receive domain for
                            256 control cycles, 1024 cycles later,
                            reads 0 (section 2.3.4)
7      PHY_RESET     RW     holds phy_reset_n low
8      COUNTER_CLEAR W      clears every counter, reads 0
31     CONTROL_RESET W      resets the control domain 4096 cycles
                            later, reads 0
others reserved      R      0
====== ============= ====== =====================================

STATUS holds the bits below.

===== ============= ================================================
Bits  Name          Meaning
===== ============= ================================================
2:0   PLL_LOCK      LOCK of PLL_A, PLL_L and PLL_R, synchronized
3     MACHINE_CLOCK toggles of the machine clock seen by the clock
                    monitor
4     MACHINE_HOLD  the machine-derived domains are held in reset
                    after a clock loss
10:5  READY         domain out of reset as seen by its bridge, bit 5
                    event, 6 algorithm, 7+w word domain w
16:11 IN_RESET      domain known to be in reset (software bit or
                    hardware hold), same order
17    ETH_RX_CLOCK  Ethernet receive clock present
31:18 reserved      0
===== ============= ================================================

Phase errors are counted in the domain whose phase counter sees them, in
ALGO_PHASE_ERRORS (section 5.5) and WORD_PHASE_ERRORS (section 5.6). The
phase valid flags are in ALGO_STATUS and WORD_STATUS.

5.3 Event Registers
-------------------

The event domain holds the two registers below.

======= ============ ====== ===== ====== ==================================
Address Name         Access Reset Domain Content
======= ============ ====== ===== ====== ==================================
32'h040 MARKER_DELAY RW     0     event  [5:0] delay of the event marker in
                                         machine cycles, 0 to 35, larger
                                         values refused with ACCESS
32'h041 EVENT_TAG    R      8'hFF event  [7:0] board event tag
======= ============ ====== ===== ====== ==================================

5.4 Ethernet Registers
----------------------

The Ethernet registers are listed below. The counters are those of section
2.3. The MAC counters RX_FRAMES to RX_OVERFLOWS and TX_FRAMES are kept in
the control bank, the others in the protocol bank.

======= =================== ====== ============= ===================================
Address Name                Access Reset         Content
======= =================== ====== ============= ===================================
32'h080 MAC_HIGH            RW     16'h0250      [15:0] first two bytes of the MAC
                                                 address
32'h081 MAC_LOW             RW     32'h4600_0010 last four bytes of the MAC address
32'h082 IP_ADDRESS          RW     32'hC0A8_0110 IPv4 address, 192.168.1.16 at reset
32'h083 UDP_PORT            R      50001         [15:0] register protocol port
32'h084 ETH_STATUS          R      see text      [0] receive clock present, [1] MAC
                                                 built (1), [2] phy_reset_n, [3]
                                                 receive domain in reset
32'h085 MDIO                RW     see text      see below
32'h088 RX_FRAMES           C      0             frames passed to the protocol
                                                 engine, a read inside a request may
                                                 or may not include that request
32'h089 RX_FCS_ERRORS       C      0             frames with a wrong FCS
32'h08A TX_FRAMES           C      0             frames sent
32'h08B REQUESTS            C      0             requests executed, a read inside a
                                                 request may or may not include that
                                                 request
32'h08C DUPLICATES          C      0             requests answered from the stored
                                                 reply
32'h08D OUT_OF_SEQUENCE     C      0             requests refused as out of sequence
32'h08E MALFORMED           C      0             requests refused as malformed
32'h08F STATUS_REQUESTS     C      0             status requests answered
32'h090 RX_PHY_ERRORS       C      0             frames with RX_ER or without a start
                                                 byte
32'h091 RX_RUNTS            C      0             frames below 64 bytes
32'h092 RX_OVERSIZE         C      0             frames above 1518 bytes
32'h093 RX_OVERFLOWS        C      0             frames dropped for lack of FIFO room
32'h094 RX_ADDRESS_DROPS    C      0             frames to another MAC address, or
                                                 broadcast and not an ARP request
32'h095 RX_PROTOCOL_DROPS   C      0             frames of an unsupported EtherType,
                                                 ARP operation, IP protocol or ICMP
                                                 type, and ARP requests for another
                                                 IP address
32'h096 RX_IP_ERRORS        C      0             IPv4, ICMP or UDP header errors
32'h097 RX_IP_ADDRESS_DROPS C      0             IPv4 to another address
32'h098 RX_PORT_DROPS       C      0             UDP to another port
32'h099 ARP_REPLIES         C      0             ARP replies sent
32'h09A ICMP_REPLIES        C      0             echo replies sent
32'h09B ETH_RX_RESETS       C      0             receive resets by ETH_RX_RESET
======= =================== ====== ============= ===================================

A write to MAC_HIGH, MAC_LOW or IP_ADDRESS takes effect for every frame that
the protocol engine takes after the reply has been sent, frames waiting in
the frame FIFO included. The reply itself still carries the old address.

A write to MDIO starts a management transaction with the fields below, and
is refused with BUSY while a transaction runs. A read returns [31] busy,
[30] read data valid, set when a read completes and cleared when the next
read starts, and [15:0] the data of the last completed read. After a control
reset, read data valid reads 0, and busy reads 1 until a transaction under
way has ended (section 6).

======= ============ ===================================================
Bits    Field        Value
======= ============ ===================================================
31:30   operation    2'b01 write, 2'b10 read, others refused with ACCESS
25:21   PHY address  0 to 31
20:16   register     0 to 31
15:0    data         write data, ignored for a read
======= ============ ===================================================

5.5 Algorithm Registers
-----------------------

The algorithm domain holds the registers below. In the counter addresses, r
is the region (0 to 3) and t the object type (0 track, 1 EM cluster, 2
hadronic cluster, 3 muon).

================= ====================== ====== ===== ========= ==================================
Address           Name                   Access Reset Domain    Content
================= ====================== ====== ===== ========= ==================================
32'h1000          ALGO_STATUS            R      0     algorithm [0] phase valid, [1] swap busy,
                                                                [2] active weight bank
32'h1001          WEIGHT_CONTROL         RW     0     algorithm write [0] = 1 requests a swap,
                                                                read [0] busy, [1] active bank
32'h1010 + 4r + t DROPS                  C      0     algorithm objects of type t dropped from
                                                                region r by the capacity rule
32'h1020 + 4r + t INVALIDATED            C      0     algorithm objects of type t of region r
                                                                invalidated by a CRC failure
32'h1030 + r      CANDIDATE_OVERFLOWS    C      0     algorithm region r events with more than 12
                                                                eligible candidates
32'h1034          REGION_SCHEDULE_ERRORS C      0     algorithm due steps of the regionizer, six
                                                                slots and the trailer per event,
                                                                at which any lane FIFO entry was
                                                                missing or out of order, so a word
                                                                domain in reset adds one at each
                                                                due step
32'h1035          ALGO_PHASE_ERRORS      C      0     algorithm phase errors of the algorithm
                                                                phase counter
32'h1200 + e      WEIGHT_TABLE           W      none  algorithm [8:0] entry e (0 to 511) of the
                                                                idle bank, above 256 stored as 256
================= ====================== ====== ===== ========= ==================================

A write to the weight table always goes to the idle bank (specification
section 8.3). The weight table window cannot be read, so a table is checked
through the events that use it.

5.6 Word Domain Registers
-------------------------

Each word domain has the two registers below.

==================== ================= ====== ===== ====== ==============================
Address              Name              Access Reset Domain Content
==================== ================= ====== ===== ====== ==============================
32'h3000 + 32'h100·w WORD_STATUS       R      0     word w [0] phase valid
32'h3001 + 32'h100·w WORD_PHASE_ERRORS C      0     word w phase errors of the word phase
                                                           counter
==================== ================= ====== ===== ====== ==============================

5.7 Input Lane Registers
------------------------

Each input lane has the registers below, at offsets from its base address.
LANE_STATE, LANE_TAP and LANE_OFFSET read 0 after a reset, which is SCAN(0).

=========== =============== ====== ===== ========================================
Offset      Name            Access Reset Content
=========== =============== ====== ===== ========================================
12'h000     LANE_STATE      R      0     [1:0] state (0 SCAN, 1 LOCK, 2 ALIGNED,
                                         3 CENTRE), [7:4] k of SCAN(k), n of
                                         LOCK(n) or b of ALIGNED(b), 0 in CENTRE
12'h001     LANE_TAP        R      0     [6:0] input delay tap
12'h002     LANE_OFFSET     R      0     [31:0] bit offset locked to, −8 to 11,
                                         two's complement, valid only while
                                         LANE_STATE shows ALIGNED
12'h003     LANE_LAST       R      0     [7:0] tag and [15:8] status byte of the
                                         last frame judged good (a CENTRE frame
                                         is not judged), 0 after a lane reset
12'h004     CRC_ERRORS      C      0     frames of a used lane with the sync word
                                         and a wrong CRC
12'h005     BAD_FRAMES      C      0     frames of a used lane that were bad
12'h006     UNLOCKS         C      0     moves from ALIGNED to SCAN(0)
12'h007     LOCKS           C      0     moves from LOCK to ALIGNED(0)
12'h008     PLAYBACK        RW     0     [0] enable, [1] active (read only),
                                         [24:16] LAST word of the loop
12'h009     SPY             RW     0     write [0] = 1 arms a capture, read [0]
                                         busy, [13:8] frames captured
12'h00A     MASKED_EVENTS   C      0     events with the lane's bit set in the
                                         event's lane mask for any reason,
                                         except events whose frame met a lane
                                         reset
12'h400–5FF PLAYBACK_MEMORY RW     none  playback words 0 to 511
12'h800–9FF SPY_MEMORY      R      none  spy words 0 to 511
=========== =============== ====== ===== ========================================

CRC_ERRORS counts frames of a lane that was ALIGNED at the frame start
whose sync field matched and whose CRC did not. BAD_FRAMES counts frames of
such a lane that were bad for any reason, which is every event for which the
lane was used and then masked.

5.8 Output Lane Registers
-------------------------

Each output lane has the registers below.

=========== =============== ====== ===== =======================================
Offset      Name            Access Reset Content
=========== =============== ====== ===== =======================================
12'h000     OUT_STATUS      R      0     [7:0] tag and [15:8] status byte of the
                                         last frame sent, replayed frames
                                         included
12'h004     SCHEDULE_ERRORS C      0     missing candidates at a slot start
12'h008     PLAYBACK        RW     0     as for an input lane
12'h009     SPY             RW     0     as for an input lane
12'h400–5FF PLAYBACK_MEMORY RW     none  playback words 0 to 511
12'h800–9FF SPY_MEMORY      R      none  spy words 0 to 511
=========== =============== ====== ===== =======================================

5.9 Playback and Spy Memories
-----------------------------

Each playback memory holds 512 words of the lane's bit stream, bit 31 of a
word first. When PLAYBACK enable is set, the lane replaces its deserialized
input stream, or its transmitted output stream, with words 0 to LAST from
the next nominal frame start (word phase 0 for an input lane, the output
frame start for an output lane), repeating the loop until enable is cleared.
Replay stops at the frame start after enable is cleared, and PLAYBACK active
is set while it runs. A playback stream passes through alignment and the CRC
check like a stream from the pins. A loop of 27 words holds two frames.

A capture is armed by writing 1 to SPY bit 0. From the next nominal frame
start (word phase 0 for an input lane) the lane records 32 consecutive frames
and then clears SPY busy. Frame f is held in words 16f to 16f + 15 of the spy
memory, laid out as below. An input lane records the frame as assembled at
its current bit offset, good or not. A replay or a capture starts only at a
word phase 0 that the phase counter reaches by counting, never at one that it
is loaded with.

================= ===== =====================================
Word of the frame Bits  Content
================= ===== =====================================
0 to 12           31:0  F[431:16], F[431] in bit 31 of word 0
13                31:16 F[15:0], the CRC field
13                15    input lane: frame good
13                14    input lane: lane used for the event
13                4:0   input lane: bit offset of the frame, −8 to 11,
                        two's complement
14                7:0   board event tag of the word domain,
                        for an input lane at the lane's own
                        frame start, for an output lane at
                        the output frame start, which is the
                        tag of the event after the one the
                        frame carries. An input frame that
                        starts as its phase counter reloads
                        may hold the tag before.
15                31:0  0
================= ===== =====================================

6 Requests That Meet
====================

The outcome wherever two requests can meet on one register, memory or port
is given below.

====================================== ==============================================
Requests that meet                     Outcome
====================================== ==============================================
weight-table write while a swap is     held until busy clears, then written, or
busy                                   refused with BUSY and not written after 4096
                                       algorithm cycles
swap request while a swap is busy      held like a write, then taken as a new request
weight-table write and region lookups  they cannot meet, because writes go to the
                                       idle bank and no region in flight reads it
                                       while busy is clear
playback memory write while PLAYBACK   BUSY, nothing written
enable or active is set
playback memory read during replay     served
PLAYBACK write during replay           executed, with LAST taken at the next start of
                                       the loop and a cleared enable stopping replay
                                       at the next frame start
spy memory read while SPY busy is set  BUSY
SPY arm while SPY busy is set          BUSY, and the capture in progress goes on
access to a domain with its reset bit  RESET at once
or hardware hold set
access while the release of a domain   held, then executed
reset is crossing
domain reset or hold during an access  RESET, although a write may already have
                                       taken effect, which the reset then undoes
access to a lane with its LANE_RESET   RESET at once, except the lane counters,
bit set                                which are served
access while a lane release is         held up to 128 word cycles, then executed
crossing
lane reset during a lane memory access TIMEOUT after 64 word cycles, and a write
                                       may or may not have been made
request while the control domain is in RESET in the next cycle
reset
access to a domain after a control     held while the bridge halves leave reset,
reset                                  about 50 control cycles, then executed
access to a domain whose clock has     TIMEOUT after 8192 control cycles, and then
stopped without a hold                 TIMEOUT at once until the domain has been in
                                       reset
counter read and increments            the value includes every increment made at
                                       least 3 domain cycles before the read is
                                       answered in its domain
counter clear and increments           an increment made before the clear sweep
                                       passes its counter is lost and any later one
                                       is counted, and reads wait for the sweep
MARKER_DELAY write while events run    applied from the next marker, after which
                                       every phase counter counts a phase error and
                                       the event in flight goes out idle. After a
                                       raise, the events until the lanes realign
                                       go out with every lane masked, so without
                                       input data, the first of them up to the
                                       added delay late.
CONTROL_RESET write                    answered first, with the reset 4096 control
                                       cycles later
two requests on the bus                not possible, since the bus takes one access
                                       at a time in request order
frame arriving while a request runs    waits in the frame FIFO, or is dropped and
                                       counted in RX_OVERFLOWS when it does not fit
requests from two hosts                handled one after the other in arrival order
                                       under the identifier rule of section 4.2
MAC or IP address write                applied after the reply to its request
MDIO write while a transaction runs    BUSY, the running transaction goes on
control reset while an MDIO            the frame is finished on the bus, so none is
transaction runs                       ever cut short. MDIO reads busy until it has
                                       ended, an MDIO write meanwhile is answered
                                       BUSY, and the read data of such a frame is
                                       discarded, with read data valid at 0. The
                                       next command starts with its full preamble.
ETH_RX_RESET write                     answered first, then the receive reset of
                                       section 2.3.4
ETH_RX_RESET write while a receive     the other CONTROL bits are written, and no
reset is pending or asserted           second receive reset follows
control reset during a request         no reply, LAST and the stored reply cleared
receive reset during a request         the request runs and is answered
====================================== ==============================================

The weight-table rules of the first three rows are checked, cycle by cycle,
by ``formal/weight_swap.m`` for both grades' schedules. Without the busy
extension of specification section 8.3, the model finds a write to the idle
bank that region 3 of the previous event still reads, one cycle after the
swap is taken.

7 Resets
========

Every domain and every lane has its own reset (specification section 9.1).
What each reset does at the registers is given below.

========== =================================================================
Reset      Seen at the registers
========== =================================================================
control    The bus answers RESET. CONTROL, LANE_RESET, SCRATCH and the
           Ethernet registers return to their reset values, which releases
           every software reset. Every counter of every domain is cleared.
           Event, algorithm and lane registers keep their values. The
           Ethernet side behaves as in section 2.3.4, and phy_reset_n
           stays high.
Ethernet   Frames being received or waiting in the frame FIFO are lost
receive    (section 2.3.4). Registers and counters keep their values.
event      The event page answers RESET. MARKER_DELAY returns to 0 and
           EVENT_TAG to 8'hFF.
algorithm  The algorithm page and the weight window answer RESET. The
           algorithm counters are cleared, and the weight unit resets its
           busy flag and active bank.
word w     Its input lanes, output lanes and word page answer RESET. Its
           counters are cleared and PLAYBACK returns to 0. A capture in
           progress ends, and SPY then reads 0. Its lanes restart in
           SCAN(0). Memory contents are kept.
lane L     Lane L answers RESET except for its counters, which keep
           counting. Its PLAYBACK enable is cleared. A capture in progress
           ends, and SPY then reads 0. Other lanes are not disturbed.
clock loss Every machine-derived domain is held, its pages answer RESET at
           once and STATUS bit 4 is set. CLOCK_LOSSES counts the loss. A
           capture in progress on any lane ends, and SPY then reads 0. After
           the release every counter of those domains reads 0.
========== =================================================================

No access is executed in a domain while it is in reset, and the first access
after the reset ends is executed as normal.

8 Clock-Domain Crossings
========================

The crossings of the control plane are listed below. The multi-bit values
are qualified by a synchronized level and must reach their destination
within one destination clock period.

================================== ================ ================ ==================================
Signal                             From             To               Crossing
================================== ================ ================ ==================================
bridge request                     control          domain           two-flop synchronizer
address, write flag, write data    control          domain           stable while the request is high,
                                                                     sampled on its synchronized edge
bridge acknowledge, domain ready   domain           control          two-flop synchronizer
read data, answer code             domain           control          stable while the acknowledge is
                                                                     high, sampled on its synchronized
                                                                     edge
bridge reset, counter clear toggle control          domain           two-flop synchronizer
PLL lock                           PLL              control          two-flop synchronizer
receive clock toggle, MAC counter  Ethernet receive control          two-flop synchronizer
toggles
frame FIFO write pointer           Ethernet receive control          Gray code, two-flop synchronizer,
                                                                     a copy that follows the end of the
                                                                     last good frame one step per
                                                                     receive cycle
frame FIFO read pointer            control          Ethernet receive Gray code, two-flop synchronizer,
                                                                     decoded in two registered steps
receive reset                      control          Ethernet receive asserted at once, released through
                                                                     a two-flop synchronizer
================================== ================ ================ ==================================
