=====================
Algenib-CLS interface
=====================

Seen from its ports, the slice takes two inputs and gives one output on the core clock. The N4
stream carries the PFCP traffic of one UPF, from which the slice keeps its own mirror of the
sessions, PDRs and FARs. The descriptor stream carries one 128-bit header descriptor per packet,
and the result stream returns one 64-bit result per descriptor, in descriptor order. Registers,
counters and a host event FIFO are reached over APB. This document gives every rule that a
testbench needs. The design behind it is in Algenib-CLS specification.

Ports
=====

External delays are the budget outside the block, in both directions of an interface. Every
port is registered at the pin. ``n4_tready`` and ``desc_ready`` are also ANDed with the core
reset, so that they fall as soon as it asserts.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 12 14 10 10 24

   * - Port
     - Dir
     - Width
     - Clock
     - External delay
     - Edge
     - Layer
     - Use
   * - n4_tdata
     - in
     - 64
     - core_clk
     - 500 ps
     - north
     - M5, M7
     - N4 stream, westmost group
   * - n4_tkeep
     - in
     - 8
     - core_clk
     - 500 ps
     - north
     - M5, M7
     -
   * - n4_tlast
     - in
     - 1
     - core_clk
     - 500 ps
     - north
     - M5, M7
     -
   * - n4_tvalid
     - in
     - 1
     - core_clk
     - 500 ps
     - north
     - M5, M7
     -
   * - n4_tready
     - out
     - 1
     - core_clk
     - 500 ps
     - north
     - M5, M7
     -
   * - desc_data
     - in
     - 128
     - core_clk
     - 400 ps
     - north
     - M5, M7
     - Descriptors, middle group
   * - desc_valid
     - in
     - 1
     - core_clk
     - 400 ps
     - north
     - M5, M7
     -
   * - desc_ready
     - out
     - 1
     - core_clk
     - 400 ps
     - north
     - M5, M7
     -
   * - core_clk
     - in
     - 1
     -
     -
     - north
     - M7
     - 1.0 GHz, between descriptors and results
   * - res_data
     - out
     - 64
     - core_clk
     - 450 ps
     - north
     - M5, M7
     - Results, east group
   * - res_valid
     - out
     - 1
     - core_clk
     - 450 ps
     - north
     - M5, M7
     -
   * - res_ready
     - in
     - 1
     - core_clk
     - 450 ps
     - north
     - M5, M7
     -
   * - core_rst_n
     - in
     - 1
     - async
     -
     - west
     - M4, M6
     - Core reset, active low
   * - pclk
     - in
     - 1
     -
     -
     - west
     - M4, M6
     - 100 MHz
   * - presetn
     - in
     - 1
     - async
     -
     - west
     - M4, M6
     - APB reset, active low
   * - paddr
     - in
     - 12
     - pclk
     - 4 ns
     - west
     - M4, M6
     - Byte address
   * - psel, penable, pwrite
     - in
     - 1 each
     - pclk
     - 4 ns
     - west
     - M4, M6
     -
   * - pwdata
     - in
     - 32
     - pclk
     - 4 ns
     - west
     - M4, M6
     -
   * - prdata
     - out
     - 32
     - pclk
     - 4 ns
     - west
     - M4, M6
     -
   * - pready, pslverr
     - out
     - 1 each
     - pclk
     - 4 ns
     - west
     - M4, M6
     -
   * - irq
     - out
     - 1
     - pclk
     - 4 ns
     - west
     - M4, M6
     - Level, active high
   * - scan_clk
     - in
     - 1
     -
     -
     - west
     - M4, M6
     - 100 MHz, shift mode only
   * - test_mode
     - in
     - 1
     - static
     -
     - west
     - M4, M6
     - 1 in shift mode
   * - scan_en
     - in
     - 1
     - scan_clk
     - 4 ns
     - west
     - M4, M6
     - 1 in shift mode
   * - scan_in
     - in
     - 16
     - scan_clk
     - 4 ns
     - west
     - M4, M6
     - Chain inputs
   * - scan_out
     - out
     - 16
     - scan_clk
     - 4 ns
     - west
     - M4, M6
     - Chain outputs

In the shift mode every port has 4 ns against ``scan_clk``. In the functional mode ``scan_en``,
``scan_in`` and ``scan_out`` are held to 400 ps against ``core_clk``. The pins of a group are
spread evenly along their stretch of edge, in name order, alternating between the two layers.
From west to east the north edge carries N4, the descriptors, ``core_clk`` and the results, and
from north to south the west edge carries APB and ``irq``, then ``core_rst_n`` and the test
ports.

``core_clk``, ``pclk`` and ``scan_clk`` are asynchronous to each other. In functional use
``test_mode`` and ``scan_en`` are 0. With ``test_mode`` at 1 both clock trees run on
``scan_clk``, the reset pins act directly, and the sensor outputs are held at 0. The wait states
and cycle counts in this document are those of the functional mode, and in test mode they are
free.

N4 stream
=========

The N4 port is an AXI4-Stream slave. A beat is taken in a cycle where ``n4_tvalid`` and
``n4_tready`` are both 1. One packet (the beats up to and including the one with ``n4_tlast``)
carries the UDP payload of one PFCP datagram, which holds one or more PFCP messages back to
back.

* Byte order: the packet's first byte is ``n4_tdata[7:0]`` of its first beat, and byte j of a
  beat is ``n4_tdata[8j+7:8j]``. PFCP fields are in network order, most significant octet first.
* ``n4_tkeep`` should be 8'hFF on every beat but the last, and a contiguous run from bit 0 on the
  last. The bytes of a beat are taken from byte 0 up to the first clear ``n4_tkeep`` bit, and the
  rest of the beat is ignored. A last beat with ``n4_tkeep`` 0 carries no byte and only ends the
  packet.
* Each message starts with the PFCP header (3GPP TS 29.244, clause 7.2.2) and occupies
  4 + Message Length octets. The next message starts right after it while bytes remain in the
  packet, and the end of the packet ends the message in progress.
* The parser takes one byte a cycle, so the stream moves at most one beat every eight cycles.
  ``n4_tready`` comes from a flop gated by the core reset. It is 0 from the moment a core reset
  asserts until initialization ends, when the two-beat input buffer is full, and while the update
  engine holds up the parser: about 20 cycles for each stored operation, and for the whole of
  every commit (about 500 cycles for a small Establishment, about 10,500 for a Modification or
  Deletion). When the key table is nearly full, each key that a commit inserts can add up to
  about 42,000 cycles of search (see Hash tables in Algenib-CLS specification). It is never held
  low because records are short, because the responses that free
  them are behind in the same stream.

For example, a Heartbeat Request (16 bytes) followed by a Session Deletion Request (16 bytes)
makes a packet of four full beats, and a 20-byte message alone takes three beats, the last with
``n4_tkeep`` 8'h0F.

Messages
--------

.. list-table::
   :header-rows: 1
   :widths: 35 10 55

   * - Message
     - Type
     - Action
   * - Session Establishment Request
     - 50
     - Staged in a transaction, keyed by sequence number
   * - Session Establishment Response
     - 51
     - Commits the Establishment with its sequence number if the cause is 1
   * - Session Modification Request
     - 52
     - Staged, for the session whose UP F-SEID is in the header
   * - Session Modification Response
     - 53
     - Commits the Modification with its sequence number if the cause is 1
   * - Session Deletion Request
     - 54
     - Staged, for the session whose UP F-SEID is in the header
   * - Session Deletion Response
     - 55
     - Commits the Deletion with its sequence number if the cause is 1
   * - Any other type
     -
     - Skipped by its length and counted as skipped (Heartbeat and node messages, for example)

A response matches the pending transaction with its sequence number and the request type one below
its own. The slice serves one SMF peer per N4 stream, because two peers' requests with one sequence
number would meet (see Open points in Algenib-CLS specification). A response that matches none is
ignored. A cause other than 1 ("Request accepted") discards the transaction. The events named below
are listed under Event FIFO.

* Any number of requests may be pending, as far as free PDR records allow. An Establishment
  Request takes a record only while more than 192 are free, and a Modification or Deletion
  Request while any is free. A request that finds no record that it may take is dropped
  (NO_RECORDS), and its response later matches nothing. A response that finds no free record for
  a Created PDR is dropped the same way (NO_RECORDS), and its transaction stays pending.
* A request with the type and sequence number of a pending one is a retransmission and is dropped
  (RETRANSMISSION).
* A Modification or Deletion whose session has committed a request with the same or a later
  sequence number is a retransmission and is dropped when it arrives (RETRANSMISSION, with the
  session index). Each session remembers the sequence number c of its last commit, and the slice
  the newest number N of any Establishment, Modification or Deletion Request seen (the first one
  after a core reset loads N, and a later one replaces N when (q - N) mod 2^24 lies from 1 to
  2^23 - 1). A request with number q is dropped exactly when (N - c) mod 2^24 < 2^22 and
  (c - q) mod 2^24 < 2^23. Its repeated response then matches nothing. For example, after commits
  of requests 7 and 8 of one session, a retransmitted 7 is dropped. A request of the session lost
  before the tap and retransmitted after a later commit is dropped the same way, although the UPF
  applies it. A request of type 50, 52 or 54 is judged when its header is complete (N, the repeat
  checks and UNKNOWN_SESSION), even when it is malformed. Its MALFORMED event is raised by the
  parser at its end, so it can reach the FIFO before or after the event of that judgement.
* A Modification or Deletion whose SEID is not mirrored is dropped (UNKNOWN_SESSION), when it
  arrives and again at commit.
* A transaction that waits longer than TXN_TIMEOUT is discarded (TIMEOUT). A malformed or
  truncated response leaves its transaction pending.
* An Establishment whose UP F-SEID is already mirrored is a retransmission and is discarded at
  commit (RETRANSMISSION). A Create PDR or Create FAR whose ID the session already holds is
  dropped and the rest of the message applies.
* An Establishment, or a Modification that adds PDRs or FARs on balance, is refused whole
  (REFUSED) when it would take the committed sessions past 1,792 PDRs or 960 FARs, or when no
  session index is free. Staged operations and old rows waiting to be freed don't count. A
  Modification that doesn't grow the session applies, within the next limit.
* A session holds at most 8 PDRs, 8 FARs and 8 distinct TEIDs. A message that would pass one of
  these is refused whole (REFUSED). A FAR ID that PDRs of the session name but the session does
  not hold is not one of its FARs. It does take a FAR slot until the FAR is created or no PDR
  names it any longer, and that slot counts in FREE_FAR and toward the 960 above like a FAR. For
  example, when a Modification of a session with 8 FARs creates FAR 9 and removes FAR 8 while a
  PDR still names FAR 8, the message applies and the session takes 9 FAR slots.
* A TEID or UE address that another session still holds is taken over by the committing session,
  without an event.

Information elements
--------------------

Only the IEs below are read, each in the group shown (3GPP TS 29.244, clause 8.1.2 for the
types). Every other IE, at any level and in any group, is skipped by its length, an IE with the
enterprise bit set included.

.. list-table::
   :header-rows: 1
   :widths: 30 10 25 35

   * - IE
     - Type
     - Read in
     - Fields kept
   * - Create PDR, Update PDR
     - 1, 9
     - request
     - PDR ID, Precedence, PDI, FAR ID
   * - Create FAR, Update FAR
     - 3, 10
     - request
     - FAR ID, Apply Action, Forwarding Parameters
   * - Remove PDR, Remove FAR
     - 15, 16
     - request
     - PDR ID or FAR ID
   * - Created PDR
     - 8
     - response
     - PDR ID, F-TEID and UE IP Address chosen by the UPF. Sets the F-TEID of the session's PDR
       with its ID after the request's operations, whether or not that PDR asked for CHOOSE, and
       its UE address where the request's PDI of that PDR asked for CHV4
   * - Cause
     - 19
     - response
     - Cause value
   * - F-SEID
     - 57
     - response
     - SEID of the UP F-SEID
   * - PDI
     - 2
     - Create, Update PDR
     - Source Interface, F-TEID, UE IP Address, QFI, SDF Filter
   * - Forwarding Parameters
     - 4
     - Create FAR
     - Destination Interface
   * - Update Forwarding Parameters
     - 11
     - Update FAR
     - Destination Interface
   * - Precedence
     - 29
     - Create, Update PDR
     - 32 bits
   * - PDR ID
     - 56
     - PDR groups
     - 16 bits
   * - FAR ID
     - 108
     - PDR and FAR groups
     - 32 bits
   * - Source Interface
     - 20
     - PDI
     - Interface value, 4 bits
   * - F-TEID
     - 21
     - PDI, Created PDR
     - TEID, or the CHOOSE flag, which defers the TEID to the Created PDR
   * - UE IP Address
     - 93
     - PDI, Created PDR
     - IPv4 address, or CHV4, which defers it to the Created PDR
   * - QFI
     - 124
     - PDI
     - 6 bits
   * - SDF Filter
     - 23
     - PDI
     - ToS Traffic Class value and mask
   * - Apply Action
     - 44
     - FAR groups
     - First octet in bits 7:0, second octet (if any) in bits 15:8
   * - Destination Interface
     - 42
     - Forwarding groups
     - Interface value, 4 bits

The PDRs of a session are ordered by precedence, lowest value first. Among equal precedences the
PDRs already in the list keep their order and come first, and PDRs created by the message follow
in operation order. An Update PDR with a PDI replaces the whole PDI, and
one with a Precedence moves the PDR. A FAR without Forwarding Parameters has destination interface
0, and an Update FAR without Update Forwarding Parameters keeps its destination. An Update or
Remove of a PDR or FAR ID that the session doesn't hold is ignored.

A PDR field that the mirror can't hold is not compared, and the PDR's host-check flag is set:

* an SDF filter with a Flow Description, SPI, Flow Label or SDF Filter ID, or a second SDF filter
  with a ToS Traffic Class (only the first one is held);
* a 17th distinct ToS class, a class being the pair (value & mask, mask);
* a UE address other than the one that the session holds after the message that writes the PDI,
  which is the address of its PDRs that the message does not write or, where none has one, the
  first that the message gives in operation order. A PDR keeps this flag, and carries no UE key,
  until a message writes its PDI again;
* a second UE IP Address in one PDI (the first one is held), or a UE IP Address without IPv4
  (IPv6 only);
* a CHOOSE F-TEID or CHV4 address for which the response carries no Created PDR value;
* a FAR ID that names no FAR of the session. Such a PDR still matches, and its HIT carries
  apply action 0 and destination interface 0.

A PDR with a Flow Description is reported once as EVENT_SDF_FILTER, and one that finds the ToS
table full as EVENT_TOS_FULL. When a message brings more new classes than the table has free, its
PDRs take them from the end of the new list towards its head, so those first in precedence order
get TOS_FULL. Fields that are not kept at all (F-TEID addresses, IPv6 addresses,
Network Instance, Outer Header Creation and the like) don't set host-check.

Malformed and truncated messages
--------------------------------

A message of types 50 to 55 is malformed when:

* its version is not 1, or its S flag is 0;
* its Message Length is shorter than the header;
* an IE's length runs past the end of the group or message that contains it;
* an IE that is read has length 0, or is shorter than its fixed fields (PDR ID 2 octets,
  Precedence and FAR ID 4, F-SEID 9, F-TEID 5 or 1 with CHOOSE, UE IP Address 5 with IPv4 or 1
  without, SDF Filter the Flow Description and ToS fields its flags announce, any other read IE
  1). Octets beyond these are ignored, and an empty Update Forwarding Parameters is allowed;
* a mandatory IE is missing: PDR ID, Precedence and PDI in a Create PDR, PDR ID in an Update PDR,
  Remove PDR or Created PDR, FAR ID and Apply Action in a Create FAR, FAR ID in an Update FAR or
  Remove FAR, Source Interface in a PDI, Destination Interface in Forwarding Parameters, Cause in
  a response.

A message is truncated when the packet ends before 4 + Message Length octets. A message of another
type that the packet cuts after its header is counted as skipped, without an event. A message of
any type that ends inside its own header (cut by the packet's end or by its own length) is counted
as malformed, with code 1 when its Message Length ends inside the header and code 2 when the
packet ends first, and with message type 0 when the type octet was not received. A message of
types 50 to 55 with a wrong version or S flag gets code 1 either way. A malformed or truncated
message is dropped whole. Whatever it staged is freed, no transaction is created or
committed, EVENT_MALFORMED is reported and the MALFORMED counter incremented. Parsing goes on with
the next message of the packet, or with the next packet.

Descriptors
===========

A descriptor is taken in a cycle where ``desc_valid`` and ``desc_ready`` are both 1.
``desc_ready`` is 0 from the moment a core reset asserts until initialization ends. After that
it is 1 while one of the front end's four descriptor entries and one of the 16 reorder slots are
free. An entry is held from the handshake until a lane takes the descriptor or the front end
answers it, and it can be reused at the earliest in cycle 8, so the front end takes at most four
descriptors in any eight cycles.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Use
   * - 127:124
     - src_if
     - Source interface (0 access, 1 core, 2 SGi-LAN/N6-LAN, 3 CP-function)
   * - 123
     - teid_valid
     - The packet is GTP-U and ``teid`` holds its TEID
   * - 122
     - qfi_valid
     - ``qfi`` holds the QFI of the GTP-U extension header
   * - 121:116
     - qfi
     -
   * - 115:108
     - tos
     - Inner IPv4 ToS octet
   * - 107:96
     - reserved
     - Ignored
   * - 95:64
     - teid
     -
   * - 63:32
     - src_ipv4
     - Inner source address
   * - 31:0
     - dst_ipv4
     - Inner destination address

Results
=======

One result leaves for every descriptor, in the order the descriptors were taken. A result is
transferred in a cycle where ``res_valid`` and ``res_ready`` are both 1. While ``res_ready`` is
low the result is held with ``res_data`` stable. Reserved bits are 0, and so is every field that
the status doesn't define.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Use
   * - 63:62
     - status
     - 0 HIT, 1 NO_SESSION, 2 NO_RULE, 3 WALK_LIMIT
   * - 61
     - host_check
     - The matched PDR has a field that was not compared (HIT only)
   * - 60:51
     - session
     - Session index (HIT, NO_RULE, WALK_LIMIT)
   * - 50:35
     - pdr_id
     - PDR ID of the matched PDR (HIT)
   * - 34:19
     - apply_action
     - Apply Action of the PDR's FAR (HIT)
   * - 18:15
     - dest_if
     - Destination interface of the FAR (HIT)
   * - 14:0
     - reserved
     - 0

Matching
--------

The key is the TEID when ``src_if`` is 0 (access) and ``teid_valid`` is 1, and ``dst_ipv4`` as a
UE address otherwise. The key gives the session, and the session's PDRs are compared in
precedence order, lowest value first. A PDR matches when its source interface equals
``src_if`` and every field that the PDR carries matches:

* TEID: ``teid_valid`` is 1 and ``teid`` equals the PDR's TEID;
* UE address: the session has a UE IPv4 address, and it equals ``src_ipv4`` for an access-side
  PDR and ``dst_ipv4`` otherwise;
* QFI: ``qfi_valid`` is 1 and ``qfi`` equals the PDR's QFI;
* ToS: (``tos`` & mask) equals (value & mask) for the PDR's ToS Traffic Class.

The first match wins. The status is:

* HIT when a PDR matches, with its FAR's apply action and destination interface;
* NO_SESSION when the key is in no session, when the session has no PDR, or when no PDR compared
  carries the descriptor's key, up to and including the match, or up to the end of a walk without
  one (a TEID key needs a PDR with that TEID, a UE key a PDR with the UE address);
* NO_RULE when the list ends without a match, even when its last rule is the WALK_LIMIT-th;
* WALK_LIMIT when WALK_LIMIT rules were compared without a match and the list goes on.

The carried-key rule makes a key that is found but not yet, or no longer, used by the session's
list give the same answer as a key that is not found. Note that it also gives NO_SESSION when a
PDR without the key matches ahead of every PDR with it (an access PDR on the UE address only,
ahead of the TEID PDRs).

For example, a session with an uplink PDR (access, TEID 0x1000, precedence 100) and a downlink
PDR (core, UE address 10.1.0.7, precedence 200) answers a descriptor from access with TEID
0x1000 with HIT and the uplink PDR, one from core to 10.1.0.7 with HIT and the downlink PDR,
and one from access with TEID 0x1001 with NO_SESSION.

Session indices are given at commit from the head of the free chain, 0, 1, 2 and so on after
initialization. A Deletion returns its index to the head after its grace wait, so the next
Establishment takes it. Refused, rejected, retransmitted and dropped Establishments take no
index.

Without contention the result of a descriptor whose match is rule n leaves 13 + 3(n - 1) cycles
after its handshake (``res_valid`` high in that cycle, with cycle 0 the handshake). A walk that ends
on its nth rule without a HIT (NO_RULE, WALK_LIMIT, or NO_SESSION by the carried-key rule) leaves
in cycle 12 + 3(n - 1). A NO_SESSION found by the front end leaves in cycle 9. For matches within
a session's first four rules the slice takes one descriptor every 16/LANES cycles, one every four
cycles at four lanes.

Registers
=========

APB3 with byte addresses and 32-bit data. The response to each transfer is decided at the edge
that ends its setup phase, and every output comes from a register.

* TEMPERATURE is answered in the pclk domain with no wait state, also during a core reset.
* An access to any other address while the core is in reset or not yet initialized ends with
  PSLVERR and no wait state, without reaching the core. The bridge registers the core's state
  once, so an access whose setup phase ends on the first pclk edge after a core reset asserts
  takes one wait state instead.
* Any other access crosses to the core clock and back, with three wait states, or four when a
  synchronizer takes an extra edge. An address not in the table, or not word-aligned, then ends
  with PSLVERR.

A write to a read-only register is ignored and ends without error, and ``prdata`` is 0 on a
write.

.. list-table::
   :header-rows: 1
   :widths: 10 17 10 8 15 40

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - 31:0
     - RO
     - 0x414C0001
     -
   * - 0x004
     - CAPABILITY
     - 23:16, 3:0
     - RO
     - 0x00100003
     - Reorder slots (16), LANES (3 as built). Bits 11:8 read 0, because pending transactions
       have no fixed number of entries
   * - 0x008
     - CONTROL
     - 0
     - RW
     - 0
     - Sensor enable
   * - 0x00C
     - STATUS
     - 1:0
     - RO
     -
     - [0] init_done, [1] engine busy (a message being taken, a transaction pending or a commit
       running)
   * - 0x010
     - WALK_LIMIT
     - 7:0
     - RW
     - 64
     - Rules compared before WALK_LIMIT. A write of 0 is ignored
   * - 0x014
     - TXN_TIMEOUT
     - 11:0
     - RW
     - 0xFFF
     - Transaction timeout in units of 1,024 core cycles, 0 disables. A transaction is
       discarded after TXN_TIMEOUT - 1 to TXN_TIMEOUT units, about 4.2 ms at the reset value,
       oldest first
   * - 0x018
     - IRQ_STATUS
     - 1:0
     - RO, W1C
     - 0
     - [0] event FIFO not empty, a level. [1] event lost, sticky, write 1 to clear
   * - 0x01C
     - IRQ_ENABLE
     - 1:0
     - RW
     - 0
     - Enables for IRQ_STATUS bits
   * - 0x020
     - EVENT
     - 31:0
     - RO
     - 0
     - A read pops the event FIFO and returns the entry, or 0 when empty
   * - 0x024
     - EVENT_COUNT
     - 4:0
     - RO
     - 0
     - Entries in the FIFO, 0 to 16
   * - 0x028
     - FREE_PDR
     - 11:0
     - RO
     - 2,048
     - Free PDR records
   * - 0x02C
     - FREE_FAR
     - 10:0
     - RO
     - 1,023
     - Free FAR slots (slot 1023 is a fixed zero row)
   * - 0x030
     - FREE_SESSIONS
     - 9:0
     - RO
     - 768
     - Free session indices
   * - 0x040
     - TEMPERATURE
     - 16, 9:0
     - RO
     - 0
     - [16] valid, [9:0] last temperature code. Reset by presetn only
   * - 0x080 + 4i
     - Counter i
     - 31:0
     - RO
     - 0
     - Counters below, wrapping

The reset values of FREE_PDR, FREE_FAR and FREE_SESSIONS are the values at the end of
initialization. Reading them during initialization ends with PSLVERR like every core register.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - i
     - Counter
     - Counts
   * - 0
     - MESSAGES
     - Messages whose header the parser started, malformed, truncated and skipped ones included
   * - 1
     - COMMITTED
     - Transactions committed
   * - 2
     - REJECTED
     - Transactions discarded by a response with a cause other than 1
   * - 3
     - TABLE_FULL
     - Always 0, kept for the numbering (no transaction table)
   * - 4
     - NO_RECORDS
     - Requests and responses dropped for lack of free records
   * - 5
     - RETRANSMISSIONS
     - Requests repeated while pending or after their session's last commit, retransmitted
       Establishments, and duplicate Create PDR or Create FAR
   * - 6
     - MALFORMED
     - Malformed or truncated messages
   * - 7
     - SKIPPED
     - Messages of other types
   * - 8
     - DESCRIPTORS
     - Descriptors taken
   * - 9
     - HITS
     - Results with status HIT, counted one cycle after they leave the port
   * - 10
     - TIMEOUTS
     - Transactions discarded by TXN_TIMEOUT
   * - 11
     - REFUSED
     - Establishments and Modifications refused to keep the reserve

Event FIFO
----------

The parser and the update engine report to the host through a 16-entry FIFO. The parser's
events go first when both arrive together. An event that finds the FIFO full is dropped and sets
IRQ_STATUS[1], and neither source is ever held up by it. A read of EVENT pops one entry.

The core pops the entry when it performs the read, before the answer has crossed back to the
bridge, and it only knows that the answer reached the host when the next access arrives. An APB
reset between a read of EVENT that popped an entry and the next access therefore sets
IRQ_STATUS[1], because that entry may be lost. This also happens when the read did complete, so
after an APB reset the flag means that an event may have been lost.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Use
   * - 31:28
     - kind
     - Below
   * - 27:18
     - session
     - Session index for TOS_FULL, INSERT_FAILED, the REFUSED of a Modification and the
       RETRANSMISSION cases named below, 1023 for every other event
   * - 17:2
     - detail
     - Below
   * - 1:0
     - reserved
     - 0

.. list-table::
   :header-rows: 1
   :widths: 8 18 44 30

   * - Kind
     - Name
     - Reported when
     - Detail
   * - 1
     - SDF_FILTER
     - A PDR's SDF filter has a Flow Description, so host-check is set. Reported by the parser as
       it reads the PDR, with session 1023, whatever then becomes of the message
     - PDR ID
   * - 2
     - TOS_FULL
     - A PDR needs a 17th ToS class, so host-check is set
     - PDR ID
   * - 3
     - TABLE_FULL
     - Never raised (no transaction table)
     - Sequence number
   * - 4
     - NO_RECORDS
     - A request found no record that it may take, or a response none for a Created PDR
     - Sequence number
   * - 5
     - RETRANSMISSION
     - A request repeated while pending or not newer than its session's last commit, an
       Establishment whose UP F-SEID exists, or a Create whose ID exists
     - Sequence number, or the PDR ID, or FAR ID bits 15:0. The session field is the session's
       index for a request not newer than its last commit, a repeated Establishment or a Create in a
       Modification
   * - 6
     - MALFORMED
     - A malformed or truncated message
     - {4'b0, 1 malformed or 2 truncated (4 bits), message type (8 bits)}
   * - 7
     - TIMEOUT
     - A transaction timed out
     - Sequence number
   * - 8
     - INSERT_FAILED
     - A key or SEID insert found no place and a full stash
     - Key or SEID bits 15:0
   * - 9
     - REFUSED
     - An Establishment or a growing Modification would pass the usable capacity, or a commit
       finds fewer free rows than it takes
     - Sequence number
   * - 10
     - UNKNOWN_SESSION
     - A Modification or Deletion names a SEID that is not mirrored
     - Sequence number

A sequence number in the detail field is its bits 15:0.

Interrupt
---------

``irq`` is the OR of IRQ_STATUS & IRQ_ENABLE, formed in the core and synchronized into pclk. It
follows the core condition within three pclk cycles, and it is 0 while either reset is
asserted.

Resets
======

``core_rst_n`` and ``presetn`` are asynchronous and active low. Each must be asserted for at
least 40 ns (four pclk periods). Either may be asserted alone, or both together.

.. list-table::
   :header-rows: 1
   :widths: 25 37 38

   * - Port
     - During and after a core reset
     - During and after an APB reset
   * - n4_tready
     - 0 from the moment it asserts until initialization ends
     - Unaffected
   * - desc_ready
     - 0 from the moment it asserts until initialization ends
     - Unaffected
   * - res_valid
     - 0 from the first core edge after the reset asserts until a result of a new descriptor.
       A result held at the port can still be taken at that edge. Descriptors taken before the
       reset, and a result held beyond that edge, are lost
     - Unaffected
   * - APB core registers
     - PSLVERR until initialization ends, then reset values
     - Values kept
   * - TEMPERATURE
     - Kept, and answered
     - 0
   * - pready, pslverr, prdata
     - An access in flight ends with PSLVERR, or normally when the bridge takes its answer on
       the first pclk edge after the reset asserts
     - 0 while asserted
   * - irq
     - 0
     - 0

``init_done`` rises 257 core cycles after the core reset's synchronizer releases, which is two core
edges after ``core_rst_n`` rises, so initialization takes about 260 cycles in all. STATUS[0] then
reads 1, the free counts read their reset values, and the first descriptor and the first beat can
be taken in the cycle after ``init_done``. Core-register accesses go on ending with PSLVERR until
``init_done`` has passed the bridge's synchronizer, at most three pclk edges after it rises. A core
reset also ends every pending transaction. The
parser takes the first byte after initialization as the start of a packet, so the rest of a packet
cut by the reset is parsed as a new message, most likely malformed, up to its ``n4_tlast``. An APB
access that starts in the first pclk cycles after ``presetn`` rises is held with wait states until
the bridge's synchronizers have released, at most four pclk edges later, and then completes
normally. The core was not reset, so a core-register access then ends without PSLVERR and reads the
kept value.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two or more lanes at one PDR bank or FAR macro
     - Round-robin. The losing lane retries in the next cycle, and its descriptor's latency grows
       by a cycle per lost round. Results still leave in descriptor order.
   * - The update engine and a lane at one PDR bank or FAR macro
     - Round-robin with the engine as one more requester, so the engine waits at most LANES
       grants and never starves. The lane's latency grows as above.
   * - The update engine and the front end at one key or session macro
     - The descriptor pipeline goes first and the engine takes the cycles it leaves free, at least
       four in every eight, so neither descriptors nor the engine are held up.
   * - A key insert or removal and a lookup of the same key
     - The lookup sees the change when the engine's write was performed before the end of the
       lookup's cycle 2 (cycle 5 for a session record write), and misses it otherwise. Both
       answers are correct, because the commit order makes the old and the new version each
       consistent.
   * - A descriptor and a commit of its session
     - The result is computed wholly from the version before or wholly from the version after
       the message. Which one is free.
   * - Two sessions that claim one TEID or UE address
     - The session committed last holds the key, without an event. A key is inserted only by a
       commit that adds it to its session or changes the number of its PDRs that carry it, so a
       later commit of the first owner that keeps its PDR on the key leaves the key where it is,
       and the Deletion of the session that holds it removes it.
   * - Two pending transactions of one session
     - Committed in the order of their responses, whatever the order of the requests. The
       session then remembers the one committed last.
   * - Requests that stage in the last free PDR records
     - An Establishment takes a record only while more than 192 are free, and a Modification,
       a Deletion or a response while any is free. The one that finds none that it may take is
       dropped (NO_RECORDS).
   * - A request of a session and that session's last commit
     - Dropped when the request is not newer than the commit (see Messages), staged otherwise.
       A request whose commit is still running is compared after it, because the stream is
       held during every commit.
   * - Two operations of one message on different IDs
     - Independent, so the order in which they apply is free. A message that names one ID in two
       operations (a Remove PDR and a Create PDR of PDR 5, say) is outside the protocol, and its
       outcome is not specified.
   * - An APB access during a core reset or initialization
     - PSLVERR, except for TEMPERATURE. Nothing reaches the core.
   * - An APB write in flight when presetn asserts
     - The write is performed or not. Either outcome is correct.
   * - A descriptor during initialization
     - Not accepted, ``desc_ready`` is 0.
   * - A result while ``res_ready`` is low
     - Held with its data. Later results wait in the reorder buffer. At most 17 descriptors are
       taken while ``res_ready`` stays low (16 slots and the result register), then
       ``desc_ready`` drops.
   * - A WALK_LIMIT write while descriptors are in flight
     - A walk uses the value it found when its lane took the descriptor. Walks in progress keep
       the old value.
   * - A temperature code while a transfer is pending
     - The code is dropped, and TEMPERATURE keeps the one in transfer.
   * - A parser event and an engine event in the same cycle
     - The parser's is written first, and the engine's in the next cycle.
   * - An event while the FIFO is full
     - Dropped, and IRQ_STATUS[1] set.
   * - A read of EVENT while a new event arrives
     - The read pops the oldest entry, and the new event is written behind it.
