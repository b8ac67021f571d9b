=========================
Algenib-CLS specification
=========================

Algenib-CLS is the classifier slice of the 5G user-plane monitoring probe. One slice serves
one 100GbE mirror port. It keeps a mirror of the PFCP sessions, PDRs and FARs of an edge
UPF, learnt from the N4 traffic that the tap copies to it, and it answers every packet header
descriptor with the session, the matching PDR and the action of that PDR's FAR. The block is
one flat level in ASAP7, ``algenib_cls``, with 20 SRAM macros and the thermal and droop
sensor as a black box. The core runs at 1.0 GHz and the APB registers at 100 MHz.

What is seen at the ports and registers, with the stream, descriptor and result formats, is
specified in Algenib-CLS interface.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Unit
     - Clock
     - Job
   * - ``n4_parser``
     - core
     - AXI4-Stream input, byte aligner, PFCP header and IE walker. Emits one operation per
       parsed item and flags SDF filters with a Flow Description to the host.
   * - ``update_engine``
     - core
     - Chain of pending transactions, staging, sorted insertion, copy-on-write, commit, FAR
       scan, grace wait, free chains. Its ``key_table`` and ``seid_table`` do the hash inserts with
       relocation and hold the stashes, and its ``tos_table`` the ToS classes.
   * - ``lookup_front``
     - core
     - Descriptor intake, four-way hash, key hop, session hop, dispatch to a free lane. Owns
       the key and session macros.
   * - ``class_lane`` (LANES)
     - core
     - Walks one descriptor's rule list, compares the PDI fields, reads the FAR.
   * - ``rule_xbar``
     - core
     - The lanes and the engine to the eight PDR banks, a round-robin arbiter at each bank.
   * - ``far_xbar``
     - core
     - The same for the four FAR macros.
   * - ``result_order``
     - core
     - 16-slot reorder buffer, so results leave in descriptor order.
   * - ``core_regs``
     - core
     - Control, status, counters, capability, the 16-entry host event FIFO.
   * - ``apb_bridge``
     - pclk
     - APB3 slave. Carries each access to the core by a toggle handshake, holds the
       temperature register, drives ``irq``.
   * - ``sensor_ctrl``
     - core, pclk
     - Sensor enable, droop stall to every lane, test-mode hold of the sensor outputs,
       temperature handshake to the pclk domain.

SRAMs, clock gates, clock muxes and synchronizers sit behind the wrappers ``sram_256x128``,
``sram_256x64``, ``clock_gate``, ``clock_mux``, ``sync_2ff`` and ``reset_sync``. LANES is the
sizing parameter. It is 4 as planned and may be set from 3 to 5 after the first synthesis, to
bring the cell count nearest 50,000. Six lanes elaborate too, but they miss the issue rate while
another session commits (see Throughput), so six is not offered.

Memories and records
====================

Every macro is single-ported without a write mask, so the update engine writes whole rows, and
apart from initialization it is the only writer. The lookup front end and the lanes only read. A
wrapper performs an access presented in cycle k at the clock edge that ends cycle k, and the read
data is in the wrapper's output register, placed beside the macro, during cycle k+2.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Macros
     - Kit cell
     - Contents
   * - ``u_key0..3``
     - fakeram_256x128
     - Way w of the key table, two key entries a row.
   * - ``u_ses0..3``
     - fakeram_256x128
     - The SEID entry of way w and, unrelated to it, the session record of index 4r+w.
   * - ``u_pdr0..7``
     - fakeram_256x128
     - PDR record i in bank i mod 8, row i / 8.
   * - ``u_far0..3``
     - fakeram_256x64
     - FAR slot s in macro s mod 4, row s / 4.

Key entry
---------

A key maps a TEID or a UE IPv4 address to a session. The reference count is the number of the
session's PDRs that carry the key, so a key shared by several PDRs (one F-TEID with two QFIs,
for example) is removed only with its last PDR. Entry 0 of a row is in bits 63:0 and entry 1 in
bits 127:64.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Use
   * - 63:52
     - reserved
     - 0
   * - 51
     - valid
     -
   * - 50
     - kind
     - 0 TEID, 1 UE IPv4
   * - 49:18
     - key
     -
   * - 17:8
     - session
     - Session index
   * - 7:0
     - refcount
     - PDRs of the session carrying the key

Session row
-----------

The SEID entry gives the session index, and the session record sits at a fixed place for that
index. Cuckoo moves relocate SEID entries but never the record, so a lane's session index stays
valid while the engine moves entries. An IPv4 PDU session has one UE address, so it is held once
per session.

Only indices 0 to 767 are sessions, so the record halves of indices 768 to 1023 (rows 192 to 255)
are spare. The engine keeps bits 15:0 of each session's last committed sequence number there:
session i uses bits 18k+15:18k of spare record 768 + (i mod 256), with k = i / 256. No other unit
reads these halves.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Use
   * - 127:64
     - seid
     - UP F-SEID of the SEID entry
   * - 63:54
     - seid_session
     - Session index, 1023 when the entry is empty
   * - 53
     - valid
     - Session record in use
   * - 52
     - head_empty
     - The rule list is empty
   * - 51:41
     - head
     - First PDR record, or the next free index while the record is free
   * - 40
     - ue_valid
     -
   * - 39:8
     - ue_ipv4
     -
   * - 7:0
     - state
     - Bits 23:16 of the sequence number of the session's last commit

PDR record
----------

The record holds the binary PDI fields of one PDR. ToS value and mask pairs live in a 16-entry
table in flip-flops with reference counts, and the record holds the 4-bit class. Whatever a PDR
needs that these fields can't hold (an SDF filter with a Flow Description, a second UE address,
a 17th ToS class, a CHOOSE or CHV4 value that the response did not give) sets ``host_check``.
That field is then not compared, and the host is told through the event FIFO. The record also
keeps this PDI share of the flag in ``pdi_check``, because a rule that is copied without a new PDI
must lose ``host_check`` when its FAR turns up and keep it otherwise.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Use
   * - 127:123
     - reserved
     - 0
   * - 122
     - pdi_check
     - A PDI field was not held
   * - 121
     - last
     - Last record of the list (or of the free chain)
   * - 120:110
     - next
     - Next record index
   * - 109:94
     - pdr_id
     -
   * - 93:62
     - precedence
     - Lower value first
   * - 61:52
     - far_slot
     - FAR slot of the PDR's FAR
   * - 51:48
     - src_if
     - Source interface
   * - 47:16
     - teid
     -
   * - 15:10
     - qfi
     -
   * - 9:6
     - tos_class
     - Index into the ToS table
   * - 5
     - has_teid
     -
   * - 4
     - has_ue
     - The PDR matches on the session's UE address
   * - 3
     - has_qfi
     -
   * - 2
     - has_tos
     -
   * - 1
     - has_sdf
     - An SDF filter is present (not compared)
   * - 0
     - host_check
     - ``pdi_check``, or the PDR's FAR is absent or not named

FAR row
-------

A session's FARs are found by a scan of the FAR table, one read of every slot for each
Modification or Deletion, so no FAR list is kept. The PDR record has no room for a FAR ID, so a
FAR ID that rules of the session name but the session does not hold gets an absent row of its
own. The row has ``absent`` set, the FAR ID, and apply action and destination interface 0, and
those rules point at it with ``host_check`` set. A later message that creates the FAR finds the
row in its scan, writes the FAR to a fresh row and copies the rules that point at it. A removed FAR
that rules still name becomes an absent row the same way, and an absent row that no rule names
any longer is freed. An absent row takes a FAR slot, so FREE_FAR and the 960 usable slots count
it, but it is not one of the session's 8 FARs. The commit's FAR table has 16 entries, room for
the 8 FARs that a session may hold and for one absent FAR per rule. A rule that the message gives
a new FAR ID lets go of its old one before the commit looks the new IDs up, so absent rows that no
rule names any longer are dropped first and the table never runs short.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Use
   * - 63
     - valid
     -
   * - 62
     - absent
     - Rules name this FAR ID, which the session does not hold
   * - 61:52
     - session
     - Owning session index
   * - 51:20
     - far_id
     - FAR ID, or in bits 10:0 the next free slot while the row is free
   * - 19:4
     - apply_action
     - Apply Action flags as received
   * - 3:0
     - dest_if
     - Destination interface

Operation records
-----------------

The engine stores every operation of a pending request (and the Created PDRs of a response) in a
PDR record taken from the free chain. The payload's two top bits are reserved in every
operation format, so ``next`` and ``last`` stay where a PDR record keeps them.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Use
   * - 127:124
     - kind
     - ``op_kind_t``
   * - 123:122
     - 0
     -
   * - 121
     - last
     - As in the free chain
   * - 120:110
     - next
     - As in the free chain
   * - 109:0
     - payload
     - Payload bits 109:0 of the operation

Writing a record keeps its ``next`` and ``last``, so the records of one message form a prefix of
the free chain in arrival order, and the last one points at the free head that follows. A
message that is abandoned gives its records back by moving the free head back to its first
record, and any finished chain goes back with one write that points its tail at the free head.
The first record of a request chain is its OP_REQUEST, which holds the header SEID that a
Modification or Deletion needs at commit. The last is a trailer (kind OP_END), written when the
request ends, which describes the pending transaction (see Transactions):

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Use
   * - 109:76
     - 0
     -
   * - 75:60
     - stamp
     - Time at the end of the request, in units of 1,024 cycles
   * - 59:49
     - link
     - Trailer of the next younger pending request, written 0 in a new trailer
   * - 48:38
     - head
     - First record (the OP_REQUEST)
   * - 37:26
     - records
     - Records of the request, trailer included
   * - 25:24
     - procedure
     - Establishment, Modification or Deletion
   * - 23:0
     - sequence
     - PFCP sequence number

Free chains and initialization
------------------------------

Free session indices, PDR records and FAR slots are chained through their own unused fields: the
session record's ``head``, the PDR record's ``next`` with ``last`` on the final one, and bits 10:0
of the FAR row's ``far_id``, with 11'h7FF ending a chain. The chains are LIFO, apart from the
fresh rule records of a commit, which may be taken from up to seven records behind the head (see
Commit order). Heads and counts are held in flip-flops (FREE_PDR, FREE_FAR and FREE_SESSIONS
read the counts). Apart from its link fields, a record that has been used keeps stale contents
while it is free. The macros power up
random and keep their rows through a core reset, so after every core reset an initialization phase
rewrites them. The engine drives ``init_active`` for 256 cycles with ``init_row`` running from 0 to
255, and each memory owner writes that row of every macro it owns in parallel, ignoring other
requests:

* key rows all zero, so both entries are invalid;
* session rows with SEID 0, ``seid_session`` 1023, and a free record (``valid`` 0,
  ``head_empty`` 1) whose ``head`` holds the next free index, i + 1 for index i = 4*row + way
  below 767, and 11'h7FF for index 767 and for every index from 768 up;
* PDR record i all zero except ``next`` = i + 1, and ``last`` = 1 for i = 2047;
* FAR slot s with ``valid`` and ``absent`` 0, ``far_id`` = s + 1 (11'h7FF for s = 1022), the
  rest 0. Slot 1023 is all zero and never on the free chain. A rule that names no FAR ID points
  at it, so its match reports apply action 0 and destination interface 0.

``init_done`` rises in the cycle after the last row, 257 cycles after the reset synchronizer
releases, so the phase takes about 260 cycles (260 ns) from the end of ``core_rst_n``. The chains
then start at 0 with 768 sessions, 2,048 PDR records and 1,023 FAR slots free. Until ``init_done``,
``n4_tready`` and ``desc_ready`` stay 0 and APB accesses to core registers end with PSLVERR.

Capacity and the staging reserve
--------------------------------

The macros hold 768 session records, 2,048 PDR records, 1,024 FAR slots and 2,048 keys. Usable
capacity is less, because a transaction takes free rows twice over. Its request is staged in
operation records as soon as it is parsed, and at commit the changed part of the list is copied
to fresh records and changed FARs may go to fresh rows, while the old rows wait out the grace
wait. The reserve is sized for four transactions at once, each as follows:

* up to 64 PDR records between staging and the end of the grace wait, counting the request and
  its trailer, two operation records for a Create PDR, one or two for an Update PDR, one for every
  other operation, and the records copied at commit;
* up to 16 fresh FAR rows.

That gives RESERVE_PDR = 4 x 64 = 256 records and RESERVE_FAR = 4 x 16 = 64 slots. A commit gathers
the session in flip-flop tables, so a session holds at most 8 PDRs, 8 FARs and 8 distinct TEIDs,
and a message that would pass one of these is refused. The largest session then stages at most 24
operation records for its PDRs and FARs (two a PDR, one a FAR), plus its removals, and copies at
most 8 records, well inside 64. Counted in full, a request within these limits stages at most 42
records (the request, its trailer, 24 for PDR operations and 16 for FAR operations), and its
commit adds at most 8 copies and 8 Created PDRs.

Admission counts only the rows of committed sessions. An Establishment, or a Modification that
adds PDRs or FARs on balance, is refused whole when it would take the committed sessions past the
usable figures below, or when no session index is free. Before its first write a commit also
checks that the free chains hold the records and FAR slots that it takes, and it is refused
otherwise.

Admission is decided only at commit, so staging has a limit of its own. An Establishment stages a
record only while more than 192 PDR records are free (RESERVE_PDR less one share of 64).
Modifications and Deletions stage while any record is free. Pending Establishments together
therefore hold at most one share of the reserve, and the other three are kept for Modifications
and Deletions. Three shares cover four Modifications or Deletions at once, because only one
commit runs at a time: 4 x 42 + 16 = 184 records. A Modification that doesn't grow the session (a
FAR turned from buffer to forward after paging, a swap of PDRs) therefore always applies while at
most four Modifications and Deletions are pending, however many Establishments are pending,
because the rows it takes return to the free chains after its grace wait.

For example, the committed sessions hold 1,792 records, and 32 Establishments of 8 records each
are sent and not answered. The first eight are staged in 64 records, and the other 24 are dropped
(NO_RECORDS), which admission would have refused at commit anyway. A paging Modification sent
next is staged in 3 of the 192 free records and commits when its response arrives.

The reserve no longer guarantees these cases:

* a fifth Modification or Deletion pending at once, or a transaction larger than its share,
  which is staged while free records last;
* Establishments staged while the committed sessions held fewer records, which can hold more than
  one share. The growth that Modifications commit while they are pending comes out of the three
  shares.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Resource
     - Storage
     - Reserve
     - Usable
   * - Sessions
     - 768
     - 0
     - 768
   * - PDR records
     - 2,048
     - 256
     - 1,792
   * - FAR slots
     - 1,024
     - 64
     - 960
   * - Keys
     - 2,048
     - 0
     - 2,048 with the 8-entry stash, in about 97% of random fills (see Hash tables)

Note that an ordinary PDU session has two FARs, so 960 usable FAR slots bind at about 480 such
sessions, well before 768 (see Open points).

Hash tables
-----------

The key and SEID tables are four-way cuckoo tables. Each way has its own H3 hash, in which every
output bit is the parity of a fixed subset of the key bits (``key_hash`` and ``seid_hash`` in the
package). The subsets come from the splitmix64 finalizer of the bit's index. A generator that is
linear in the index must be avoided, because its masks span too small a space and reach only a
few rows of each way. Each table is backed by an 8-entry stash in flip-flops, searched with the
four ways (by the front end too, for keys).

An insert goes to the first free slot of its four rows. When all of them are full, the table
searches depth first, by reads alone, for a path of up to 16 moves that ends in a free slot. A
node of the search is a taken slot whose key would move. We read and hash that key and read its
other three rows, and if one of them has a free slot the path is complete. Otherwise the search
goes down into each slot of those rows in turn (two a row for keys, one for SEIDs) and comes back
up when a branch is exhausted or 16 moves deep. The probe's own slots (eight for a key, four for
a SEID) are the first level. A slot already on the path is skipped, and so is any of the first 32
nodes expanded, so that a closed group of rows is searched only once. Coming back up, the
parent's key is read again to find its rows, so the only storage is the engine's path register
of 17 positions, the list of 32 expanded nodes and a counter. After 1,024 node expansions the
search gives up and the key goes to the stash. An insert that finds the stash full is reported
(EVENT_INSERT_FAILED).

The path is applied from its free end backwards, so every key can be found at every moment. A
key may briefly sit in two places, both naming the same session, and the front end ORs the
sessions of all matching entries. The front end samples the stash at the edge that reads the key
ways, so a key that the engine moves between the stash and a way is seen in at least one of them.

A node expansion takes four row reads of about 7 cycles each, and a return to the parent one
more. With the child tests (two cycles each, three for a skipped child) a search costs about 41
cycles a node. A search that fails takes about 42,000 cycles (42 us) unless it ends early in a
closed group, and the N4 stream is held for that time. In the testbench's fill to 2,048 keys the
256 commits take about 765,000 cycles, of which the searches take roughly 410,000.

The figures below come from ``model/hash_fill.py``, which fills the tables at random with the
package's hashes, random keys (one UE address and seven TEIDs a session) or random SEIDs, and the
search as built, 200 fills a row. Its breadth-first search has no node limit and places every
key for which a path of up to 16 moves exists, so it shows about the least that any search can
leave unplaced.

.. list-table::
   :header-rows: 1
   :widths: 20 32 16 16 16

   * - Fill
     - Search
     - Unplaced, mean
     - Unplaced, most
     - Fills with more than 8 unplaced
   * - 768 SEIDs
     - none
     - 26
     - 38
     - 200 of 200
   * - 768 SEIDs
     - depth first, as built
     - 0
     - 0
     - 0 of 200
   * - 2,048 keys
     - depth first, as built
     - 4.2
     - 10
     - 7 of 200
   * - 2,048 keys
     - breadth first, no node limit
     - 3.5
     - 10
     - 5 of 200

At 2,048 keys about one random fill in 30 to 40 leaves more than eight keys unplaced whatever
the search, so the stated key capacity holds for random keys in about 97% of fills, and not for
every set of keys. The table fills up steeply near that point. At 2,000 keys the same model left
no key unplaced in 200 fills, and no search expanded more than 183 nodes.

Update protocol
===============

A Session Establishment, Modification or Deletion Request takes effect only when its response
arrives, with the same sequence number and cause "Request accepted". We have to wait for the
response because the UP F-SEID, and any F-TEID or UE address that the UPF chose (CHOOSE flag),
arrive only there, in the F-SEID and Created PDR IEs (3GPP TS 29.244, clauses 7.5.3 and
7.5.5). Other message types are counted and skipped.

Parser
------

The parser walks one byte a cycle through the message header and up to three levels of IEs (a
group such as Create PDR, an inner group such as PDI, and the leaf), with one length counter per
level. IEs in a group may come in any order, so a group's fields are collected until it ends and
then sent to the engine as operations (``operation_t`` in the package):

* OP_REQUEST or OP_RESPONSE with the header's type, sequence number and SEID;
* OP_PDR_MAIN and, with a PDI, OP_PDR_MATCH for a Create or Update PDR;
* OP_FAR, OP_REMOVE_PDR, OP_REMOVE_FAR, OP_CREATED_PDR, OP_CAUSE and OP_UP_FSEID;
* one OP_END that closes every message whose header was complete, with OK, malformed or
  truncated.

The engine acts on a message only at its OP_END, so a fault found late in a message still
discards it whole. When the engine can't take an operation the walker stops, then the byte
register, then the two-beat buffer and finally ``n4_tready``, so no byte is lost. The buffer is
a ring of two slots with a write and a read pointer, because ``n4_tvalid`` comes with half the
cycle gone and can only enable the slot that the write pointer names. With every
operation taken at once the parser kept 0.95 bytes a cycle (about 7.6 Gb/s) on random
well-formed traffic. In the block the engine sets the rate, with about 20 cycles for each stored
operation and the commits below, which is still far above the N4 rate of one UPF.

Transactions
------------

The parser stores each request's operations in free PDR records as soon as it reads them, so the
stream is never held waiting for a response. There is no transaction table. Each request ends
with a trailer record (see Operation records), and the trailers of pending requests form one
chain, oldest first. The indices of the first and last trailer and a flag that marks the chain
empty are held in flip-flops, and a core reset empties the chain. The flag is needed because
every index, 11'h7FF included, names a valid record.

A request that ends well gets its trailer, written with ``link`` 0. On an empty chain the new
trailer becomes the first and the last. Otherwise it is appended with one read and one write of
the last trailer, whose ``link`` then names it. A response searches the chain from the first
trailer, one PDR read per trailer, for its sequence number and procedure. The search ends at the
last trailer, so the ``link`` of the youngest trailer is never read. The transaction that it
finds leaves the chain when the response ends, before its commit starts:

* the first trailer leaves by a move of the first trailer to its ``link``, and the only trailer
  by marking the chain empty;
* any other trailer leaves with one read and one write of the trailer before it, which takes its
  ``link``;
* when the trailer that leaves is the last, the trailer before it becomes the last.

For example, with T11 and T12 pending, a response to 12 writes T11 with T12's ``link`` and makes
T11 the last trailer, so the next request is appended behind T11 even when it reuses T12's
record. Several requests may be pending for one session, and they are committed in the order of
their responses.

Pending requests are limited by free records, and Establishments by the floor of 192 free records
(see Capacity and the staging reserve). A request that finds no record that it may take, for
itself, an operation or its trailer, is dropped, its records are given back, and it is reported
(NO_RECORDS). A response that finds no free record for a Created PDR is dropped and reported the
same way, and its transaction stays pending until a repeated response or the timeout. The stream
is never back-pressured for that reason, because the responses that would free the records are
behind the request in the same stream. With five Deletion Requests sent before the first
response, for example, all five are staged and all five commit, in the order of their responses.

A rejected transaction, or one older than TXN_TIMEOUT, is discarded and its operation records freed
at once, since no lane can reach them. Every 1,024 cycles, once the engine is between messages, it
reads the oldest trailer and discards that transaction when the time less its stamp has reached
TXN_TIMEOUT, then looks at the next one. Trailers join the chain in the order their requests end,
so the oldest is always first, and it leaves the chain as the first trailer does above. A
transaction therefore goes between TXN_TIMEOUT - 1 and TXN_TIMEOUT units of 1,024 cycles after its
request ended, and is counted (TIMEOUTS) and reported with its sequence number (TIMEOUT).
TXN_TIMEOUT has 12 bits, so the longest timeout, which is also its reset value, is 4,095 units
(4,193,280 cycles, about 4.19 ms at 1 GHz). A value of 0 disables timeouts. A response that arrives
after its transaction has gone matches nothing and is skipped (see Open points). The stamp has 16
bits, so after TXN_TIMEOUT has been 0 for more than 65,536 units (about 67 ms) an old transaction
can look young when timeouts are enabled again, and then goes within another 65,536 units at most.
A malformed or truncated response leaves its transaction pending.

A request costs one PDR read per pending transaction for the repeat check below, and its trailer
and the append about 30 cycles more. A response costs one read per pending transaction up to its
own, which is usually the oldest.

Retransmissions
---------------

PFCP retransmits a request with the same sequence number when a response is lost, and the UPF
answers a repeat from its stored response without executing the request again. The engine
applies each request once:

* A request whose procedure and sequence number match a pending one is dropped when it arrives,
  so the first copy takes the response.
* A Modification or Deletion whose session has committed a request with the same or a later
  sequence number is dropped when it arrives.
* An Establishment whose UP F-SEID is already in the SEID table is discarded at commit, and a
  Create PDR or Create FAR whose ID the session already holds is dropped.

All of them are counted as retransmissions (RETRANSMISSION). For the second rule each session
remembers the sequence number of its last commit, bits 23:16 in the record's state byte and bits
15:0 in its third of a spare record. Every Establishment and Modification commit writes them just
before the switch, so every mirrored session has one from its Establishment on. On arrival of a
Modification or Deletion the engine already looks up the SEID, and it then reads the record and
the spare record, about 16 cycles more.

Sequence numbers are compared over 24 bits with wrap: q is not newer than c when
(c - q) mod 2^24 < 2^23. The engine also keeps N, the newest sequence number of any Establishment,
Modification or Deletion Request seen, dropped ones included, with a valid flag that a core reset
clears. The first such request after initialization loads N whatever its number, and after that a
request replaces N when (q - N) mod 2^24 lies from 1 to 2^23 - 1. N is updated as the request's
header arrives, so the check below uses N with the request itself counted. With c the number that
its session remembers, a request with sequence number q is dropped by the second rule exactly when
(N - c) mod 2^24 < 2^22 and (c - q) mod 2^24 < 2^23. The first condition forgets c once it is 2^22
behind N, so a session left alone while the SMF runs through half of the number space still takes
its next request. Every session is established after the first request, so the check always
meets a valid N. For example, an SMF that numbers from 9,000,000 after a core reset sets N to
9,000,000 with its first request, although that is more than 2^23 - 1 ahead of any reset value.

For example, request 7 sets FAR 1 to drop and commits, and its response is lost after the tap.
Request 8 sets FAR 1 to forward and commits, so the session remembers 8. The SMF retransmits 7 and
the UPF repeats its stored response. Request 7 is dropped on arrival, since 7 is not newer than 8,
and the repeated response then matches no transaction and is skipped.

The rule has these limits:

* Only the last commit is remembered, so every request of the session that is not newer is
  dropped. That includes a request lost between the SMF and the tap and retransmitted after a
  later request of the same session has committed. The UPF applies it and the mirror doesn't, and
  the host sees the same RETRANSMISSION event as for a true repeat.
* The remembered number follows the order of the responses at the tap. When the response of 8
  arrives before that of 7, the session remembers 7, and a later retransmission of 8 is applied
  again.
* A retransmission must come within 2^22 requests of the commit that it repeats, and the SMF's
  sequence numbers must grow by less than 2^22 from one request to the next as the tap sees them.
  Over a retransmission period of 10 s the first allows about 400,000 requests a second.

Commit order
------------

A commit first gathers the session in working tables: its FARs by a scan of all 1,024 FAR slots,
its list by a walk from the head, then the operations of the request and the Created PDRs of the
response. A Modification applies its removals in a pass of their own before its other
operations, so a swap at 8 PDRs or 8 FARs fits the tables whatever its operation order. Only then
does the commit decide the session's UE address for the new version (the rule is in Algenib-CLS
interface, Information elements), because a later operation can still remove the last unchanged
rule on the old address. It decides admission before any visible write and only then writes.
Commits run one at a time, each to the end of its last grace wait, and the parser is held
meanwhile.

The new list is built by copy-on-write. A rule must go to a fresh record when it is new, when an
operation changed it, when its FAR moves to a fresh row, or when its successor in the new list is
not its successor in the old one. Every rule up to the last such rule is written fresh, and the
rest of the old list is shared as its tail. For example, with an old list A (precedence 10),
B (20), C (30) and a Modification that creates D (15), the new order is A, D, B, C. A and D are
written fresh, A' points to D', D' to the old B, and the old A is freed after the grace wait.
Among equal precedences the rule that was in the list comes first, then new rules in operation
order.

Fresh records are written from the last one back to the head, and each is chosen by its bank
(index mod 8). The engine reads free records from the head of the chain and skips every one that
sits in the bank of one of the next three records of the new list, whether fresh or shared. It
takes the first that doesn't clash and unlinks it by rewriting ``next`` and ``last`` of the free
record before it. After seven skips, or at the end of the chain, it takes the record it has just
read. Each skip costs one engine read. The reason is given under Throughput.

Every packet must see a session's rules from before or after the whole message, so the commit
of one message writes in this order.

Establishment:

#. Write the FARs and the PDR records.
#. Write the session record (head, UE address, ``valid``).
#. Insert the SEID entry.
#. Insert each key. Each insert is a switch, because a descriptor can reach the session only
   through a key, and the record behind it is already complete.

Modification:

#. Write the fresh FARs (or the FARs in place, for a FAR-only message) and the fresh records.
#. Remove the keys that no PDR of the new version uses.
#. Grace wait, so every lookup that found a removed key has read the session record. It is
   skipped when no key was removed.
#. Write the session record once, with the new head and UE address. This single row write is
   the switch.
#. Insert the new keys and update changed reference counts.
#. Grace wait.
#. Free the old copied records, the replaced FARs and the operation records, by walking the old
   list from its saved head.

Deletion:

#. Remove the keys and the SEID entry.
#. Write the session record empty.
#. Grace wait.
#. Free the session index, its records and its FARs.

An Establishment needs no grace wait, because it frees only operation records, which no lane can
reach. Just before the session record write of an Establishment or Modification, the engine
writes the low bits of the commit's sequence number into the session's spare record, by a
read-modify-write that no lane can see.

An Establishment of two rules commits in about 500 cycles. A Modification or Deletion takes about
10,500 cycles, nearly all of it the FAR scan, which reads one slot per engine access, and the N4
stream is held for that time (see Open points). Storing an operation takes about 20 cycles, and
a Modification or Deletion request adds a SEID lookup of about 30 cycles.

The order of a Modification matters because a UE key counts as carried by any PDR with ``has_ue``,
whatever the session's UE address is. Suppose a Modification moves a session from UE address K to J
and the record were switched before K is removed. A lookup that found K just before the switch
would then read the new record and walk a list in which no PDR matches, answering "no rule", which
neither version gives. With the order above, a lane that found K before its removal reads the
record before the switch and walks the old version, and a lookup after the removal misses K and
gets "no session", its answer in the new version. A new key is inserted only after the switch, so
it leads only to the new version. A lane whose list has no PDR carrying the descriptor's key
reports "no session", so a key found in the stash or in two places during a move never gives a
mixed answer either.

The free walk starts from the saved old head and frees exactly the copied records, stopping
before the shared tail.

A message that changes only FARs writes each FAR in place, because a packet reads exactly one
FAR. A message that changes FARs and PDRs together writes the changed FARs to fresh rows and
copies every PDR that points at them, so the switch moves both at once, and the old rows are
freed after the grace wait.

A key that another session still holds is taken over by the committing session, without an
event. This happens only when the UPF reuses a TEID or UE address before the mirror has seen the
old session's Deletion.

Grace wait
----------

The reorder buffer allocates a slot to every descriptor at its handshake, in descriptor order,
and ``rob_pending[slot]`` is 1 from then until the slot's result is written, by the front end
(no session) or by a lane. The engine snapshots ``rob_pending`` in the cycle in which its key or
record write is done, never when the owner accepts the request, because the owner performs the
access later and a descriptor taken in between can still read the old row. Each snapshot bit
clears when its pending bit drops and is never set again, so a slot that is freed and allocated
again during the wait doesn't hold it. The snapshot covers descriptors, not pipeline stages. A
slot covers its descriptor from intake to result, so a descriptor moving from the key hop to the
session hop, or from the front end into a lane, is never missed. A lane reads the session
record once per descriptor and then follows only next pointers, and a walk stops after
WALK_LIMIT rules and a list holds at most 8, so the wait is bounded. At most 16 descriptors are
in flight, and at four lanes they finish in about 150 cycles. The droop stall lengthens the wait
while ``droop_warn`` is high.

Model checking
--------------

Two Murphi models checked the protocol before the update engine's RTL was written. ``make model``
runs both with rumur in about a minute, and ``make model-counterexamples`` flips one design
choice at a time and checks that each variant fails.

The message model holds one session with four requests (an Establishment, two Modifications and
the Deletion), an SMF that keeps two outstanding and retransmits each up to twice, a UPF that
answers repeats from its cache, and four FIFO hops through the tap, which may lose two messages
in a run. The mirror is a four-entry transaction table. It checks that no request is applied
twice, that the mirror commits in the UPF's order unless a host event says otherwise, that both
agree when nothing is pending, and that no state is stuck. It passed with 24.2 million states,
with two choices of its own: a committed entry is kept for as long as the SMF can retransmit, and
a commit out of tap order is reported (see Open points). The engine keeps only the session's last
commit instead of every committed entry, and the variant NEWEST_COMMITTED models that rule. Its
counterexample is the first limit under Retransmissions: a request lost before the tap is
dropped when its retransmission arrives after a later request has committed. With at most two
requests outstanding the model never needs more than four entries, so it does not tell a chain
from a table.
The liveness property, that every state can reach a completed run, takes about 11 minutes, so it
was run once on a copy and passed, and ``make model`` checks only for stuck states.

The pipeline model runs the engine against the front end and two lanes one cycle a rule, with
three PDR rows, one session record, one UE key, the free chain and four reorder slots. Any access
can be stalled in any cycle (lost arbitration, droop, an owner not ready yet), and there are no
bypasses. A fixed script runs two Modifications, a Deletion and an Establishment of a new
session on the freed index with the old UE address, under a stream of descriptors with that key.
It checks ownership (no row in use is taken, written or freed, and no lane reads a free row),
data (every result is the answer of a version current during the lookup, and a hit never names
another session's rule), order, and that the script always finishes. It passed with 109,638
states, liveness included.

The flipped choices fail as follows. The first three are answered by the commit order and the
grace wait above, and the race and reuse cases drive the same sequences through the block. The
last two are the open points of the message model.

* record switch before the removal of an obsolete key, or key insert before the switch: a mixed
  "no rule" answer;
* snapshot taken when the owner accepts the write, or a snapshot of busy stages instead of
  reorder slots: a mixed answer, and a row freed while a lane may hold it;
* a Deletion that leaves the record in place and an Establishment that inserts keys before its
  record: a lane reads a free row, and could hit another session's rule (R3);
* a committed entry freed at once: a retransmitted Modification applied twice;
* only the last commit of the session kept: a request lost before the tap and retransmitted after a
  later commit is never applied, and the mirror differs from the UPF without a distinct report;
* no report of a commit out of tap order: a silent reorder against the UPF.

The message model leaves out more than one session or SMF peer, the contents of the requests,
table-full drops, parser errors, sequence number wrap and real time. The pipeline model leaves
out FARs and the speculative FAR read, SEID entries, cuckoo moves and the stash, TEID keys, more
than one session record or two lanes, the walk limit (lists of at most two rows), the result
port order, reset and initialization. It takes two cycles per memory access in the lane instead
of three, which the free stalls turn into a superset of the real timing.

Classification
==============

A descriptor is 128 bits with the source interface, TEID, source and destination IPv4, QFI,
ToS and their valid flags. The key is the TEID for an access-side descriptor with
``teid_valid`` and the destination IPv4 address (kind UE) otherwise. The result is 64 bits:
status, host-check flag, session index, PDR ID, apply action and destination interface. The
formats and the matching rules are given in Algenib-CLS interface, Descriptors and Results.

Pipeline
--------

Every memory access is a three-cycle hop. In the first cycle the request crosses the arbiter and
meets the macro's address pins. In the second the macro reads and its data is registered just
north of it. In the third the data returns and is compared in the requester. The uncontended
timeline is below, with cycle 0 the descriptor handshake.

.. list-table::
   :header-rows: 1
   :widths: 10 17 73

   * - Cycle
     - Unit
     - Step
   * - 0
     - front end
     - Handshake. The descriptor takes one of four entries and a reorder slot
   * - 1
     - front end
     - Input register, key kind, key and its hash for all four ways
   * - 2
     - front end
     - Key request to all four key ways. The stash is compared and registered
   * - 3
     - key macros
     - Read, data registered beside the macros
   * - 4
     - front end
     - Eight entries and the stash result compared, session index registered
   * - 5
     - front end
     - Session request to way s mod 4, row s / 4
   * - 6
     - session macro
     - Read
   * - 7
     - front end
     - Record returns. A valid record with rules goes to the lowest idle lane, otherwise a
       NO_SESSION result is registered
   * - 8
     - lane, rule_xbar
     - Rule request for the head record, granted in the same cycle
   * - 9
     - PDR bank
     - Read
   * - 10
     - lane
     - Record returns and is compared. The FAR request leaves from the returned record's FAR
       slot, before the compare is known
   * - 11
     - FAR macro
     - Read
   * - 12
     - lane
     - FAR returns, the result is written to the reorder buffer and bypassed into the port
       register
   * - 13
     - result_order
     - ``res_valid`` with the result

A descriptor whose match is rule n has its result at cycle 13 + 3(n - 1). Each further rule
adds one hop of three cycles, and each lost arbitration round adds a cycle. A descriptor whose
key is not found, or whose session record is empty or has no rules, is answered by the front end
a cycle after the session hop, and its result is at the port in cycle 9.

Throughput
----------

A lane spends 12 cycles on four rule hops. It becomes idle in the FAR return cycle of a hit, so a
four-rule job takes 14 cycles from one start to the next, which leaves 2 cycles in 16 for lost
arbitration. For matches within a session's first four rules a descriptor therefore enters every
16/LANES cycles. The front end itself takes up to four descriptors in eight cycles, because an
entry is reused at the earliest in cycle 8, so it is never the limit at six lanes or fewer.

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 18 20 20

   * - LANES
     - Cycles per descriptor
     - Rate
     - Margin over 148.8 Mpps
     - Workload case
     - With commits
   * - 3
     - 5.33
     - 187.5 M/s
     - 1.26
     - 4.660
     - 4.705
   * - 4
     - 4
     - 250 M/s
     - 1.68
     - 3.741
     - 3.767
   * - 5
     - 3.2
     - 312.5 M/s
     - 2.10
     - 2.997
     - 3.014
   * - 6 (not offered)
     - 2.67
     - 375 M/s
     - 2.52
     - 2.662
     - 2.698

The last two columns are measured on the whole block. The testbench's workload case mixes the free
chain with 40 Establishments and four Deletions, then establishes a session of four access rules on
one TEID and one FAR, and sends 2,000 descriptors back to back that all match rule 4. At three
lanes, the built count, the sign-off bench runs it (``+test=workload``). ``make lane-rate`` builds
the same bench with another LANES in a copy of the top (5 unless ``LANE_RATE_LANES`` says
otherwise), runs the case idle and with commits (below), and fails when either figure times LANES
passes 16. Both columns come from ``make lane-rate`` at each LANES on the RTL that run29 placed
(commit c3bb6b4), and the bench gives the same idle figure at three lanes. The testbench's
uncontended run measured 13 cycles for the first rule and 3 for each further one.

The requirement is 100GbE at 64-byte frames, which with preamble and gap is 84 bytes on the wire
or 148.8 Mpps. At four lanes the lanes issue 4/3 rule reads a cycle over eight banks (a sixth of
each bank's cycles), and the speculative FAR reads take a third of each FAR macro's cycles. The
reorder buffer's 16 slots cover the descriptors in flight, about 6 at four lanes for four-rule
walks.

Record i sits in bank i mod 8. The free chain starts in bank order, but after churn it is mixed,
so a commit picks each fresh rule record to share no bank with the three records after it (see
Commit order). Any four rules in a row of a list then sit in four banks, so lanes whose walks end
within the first four rules of one list never meet at a bank, because each starts in a cycle of
its own and keeps to the three-cycle hop. Two of the first four rules in one bank make the lanes
meet there on most jobs. At six lanes a list whose rules 1 and 3 share a bank runs the workload
case at 2.994 cycles per descriptor, so the rate is missed. That can still happen when the first
eight free records all sit in the banks to avoid.

The spare cycles go instead to the FAR macro that holds the session's FAR. Every rule hop sends a
speculative FAR read, so each descriptor of the workload case reads the session's one FAR slot
four times, and the hit's read waits whenever other lanes' speculative reads come first. A job
takes 14 cycles at three lanes, 15 at four and five, and 16 at six, where that macro is asked 1.5
times a cycle. With the engine idle, six lanes meet the rate exactly (2.662 cycles per
descriptor against 2.67), but they have no margin left for the engine's own reads of that macro.

In the case with commits (``+workload_commits=1``) a second session of two core-side rules gets
one Modification after another while the descriptors stream, each an Update PDR that swaps the
order of its two rules, with the response accepted. A commit takes about 8,600 cycles and scans
the FAR table, and one commit ends during the stream at every LANES. The run checks every result,
the commit counter, that no Modification was dropped, that FREE_PDR returns to its value before
the first one, and that the second session hits the rule that the last Modification put first.
Up to five lanes a commit costs 1% or less (15.07 against 16 at five lanes), whatever cycle the
stream starts in. Six lanes run at 2.698 cycles per descriptor (16.19 against 16), and from 2.662
to 2.744 (16.46) as the stream's start moves against the commit (``+commit_lead=N``, N cycles into
the second commit), so six lanes are not offered.

Droop stall
-----------

The sensor's ``droop_warn`` comes 90 ps after a core clock edge and goes straight to every lane
as ``droop_stall``. A lane doesn't issue a new rule or FAR request in a cycle where it is high,
and requests already issued complete. In test mode the sensor outputs are held at 0.

Register map
============

The registers are reached over APB at 100 MHz. Only TEMPERATURE is held in the pclk domain.
Every other register is a core register, reached through the toggle handshake, and is reset by
the core reset. Fields, access and reset values are given in Algenib-CLS interface, Registers.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Address
     - Register
     - Purpose
   * - 0x000
     - ID
     - 0x414C0001
   * - 0x004
     - CAPABILITY
     - Lanes and reorder slots
   * - 0x008
     - CONTROL
     - Sensor enable
   * - 0x00C
     - STATUS
     - init_done, engine busy
   * - 0x010
     - WALK_LIMIT
     - Rules compared before a walk stops
   * - 0x014
     - TXN_TIMEOUT
     - Transaction timeout in units of 1024 cycles
   * - 0x018
     - IRQ_STATUS
     - Event FIFO not empty, event lost
   * - 0x01C
     - IRQ_ENABLE
     - Interrupt enables
   * - 0x020
     - EVENT
     - Pops the event FIFO
   * - 0x024
     - EVENT_COUNT
     - Entries in the event FIFO
   * - 0x028 to 0x030
     - FREE_PDR, FREE_FAR, FREE_SESSIONS
     - Lengths of the free chains
   * - 0x040
     - TEMPERATURE
     - Last temperature code
   * - 0x080 to 0x0AC
     - Counters 0 to 11
     - Messages, commits, refusals, descriptors, hits and the rest

Clocking and resets
===================

Clocks and modes
----------------

``core_clk`` (1.0 ns), ``pclk`` (10 ns) and ``scan_clk`` (10 ns) are mutually asynchronous.
There are two modes:

* ``func``: ``core_clk`` and ``pclk`` run, ``test_mode`` and ``scan_en`` are 0;
* ``shift``: ``test_mode`` is 1, and a clock mux at the root of each tree
  (``u_core_clock_mux``, ``u_apb_clock_mux``) selects ``scan_clk``, so both trees run on
  ``scan_clk``. ``scan_en`` is left free in the constraints, so this mode times the shift paths
  and the capture cycles (``scan_en`` at 0), including the paths between the core and APB trees
  that func leaves to the synchronizers.

Every flip-flop outside the synchronizers is a scan flop, in 16 chains of 840 or 841 (13,455
flops in run20). The chains are stitched by location after global placement: the core flops are
cut into 16 bands from north to south, matching the order of the scan pins on the west edge, and
each chain runs east on the north half of its band and back on the south half, so it starts and
ends near its pins. The 73 flops on the APB tree form one segment behind the first flop of the
chain whose band holds them, with a lockup latch (``DLLx1``) at each change of tree, so scan_in
and scan_out always meet core flops and no other chain changes clock. ASAP7's scan flop has only
an inverted output, so a chain of odd length inverts. Every clock
gate is an ICG (``clock_gate``) whose test enable is ``scan_en``, so every gated flop shifts.
The lanes sit behind one gate each, enabled while the lane holds a descriptor and whenever the
front end holds a job that could start (its last stage valid or its wait queue not empty). That
enable comes from flip-flops, because the gate is clocked ahead of the lane's registers by its own
subtree and a decode of the session record missed the gating check. In test mode the
sensor outputs are masked to 0, so they don't disturb the chains.

The core tree starts at the north-edge pin ``core_clk`` and its mux. The SRAM clock pins are
hung on the register tree after CTS, and clock wires are estimated on M5 until then. Clock gates
sit by unit. The pclk tree is small and stays in the west, beside the APB pins. A chain of
buffers at its root delays it to the core tree's mean latency, so that in shift the capture
paths between the two trees need only a little hold repair. In func the clocks are asynchronous
and the APB port budgets count from the tree's own mean arrival, so the delay costs nothing there.
Each leaf buffer stands at the centre of the registers that it drives, and a BUFx16f beside each
mux drives the wire to its tree's root.

Both modes are repaired together: on the global routes the flow loads the func and shift
constraints as four scenes (each mode at SS and FF), so that the hold buffers that shift needs
on the input ports go only where func setup can afford them. Every switching port keeps a buffer
between it and the logic.

Resets
------

``core_rst_n`` and ``presetn`` are asynchronous and active low. Each passes through a
``reset_sync`` in its own domain, which asserts at once and releases on the second clock edge,
and drives synchronous resets, because ASAP7 has no scan flop with an asynchronous reset. Both
halves of every handshake (APB request and acknowledge, temperature request and acknowledge)
are reset by either reset, the other domain's reset arriving through its own ``reset_sync``
(``u_core_reset_to_apb``, ``u_apb_reset_to_core``), so both toggles return to 0 together. On
the pclk side the core reset copy is registered once, and the toggle reset, the response and the
TEMPERATURE load all read that one register, so they act on the same edge. In test mode each synchronizer passes its reset pin straight through, so scan controls it.

A core reset alone clears the core units and the core registers, ends every pending transaction
and drops every descriptor in flight without a result. The macros keep their rows, and the
initialization phase that follows rebuilds them. The pclk side of the APB handshake is reset too,
so an access in flight ends with PSLVERR, and so does every core-register access until
``init_done``. TEMPERATURE keeps its value. An APB reset alone clears the bridge, TEMPERATURE
and both halves of the two handshakes, while the core keeps classifying and parsing with its
registers unchanged.

Each reset must be asserted for at least 40 ns, four pclk periods. The synchronizers assert at
once, but the flops behind them reset on a clock edge, and the slowest clock is pclk. The case
that sets the length is a toggle synchronizer that the other domain's reset does not clear (the
pclk-side ``sync_2ff`` of a core toggle under a core reset alone, for example). Its source returns
to 0 on the first core edge of the reset and the stale value is flushed within two pclk edges,
while the receiving half is still held in reset. 40 ns covers those two edges with margin, so
both toggles of every handshake are 0 and equal when the halves leave reset. The core side has
forty edges in the same time, far more than its synchronous resets need.

Crossings
---------

There are two crossings, both toggle handshakes with the data held stable from the toggle until
the acknowledge:

* APB to core: request toggle with address, write flag and write data, and acknowledge toggle
  with read data and error flag;
* sensor to pclk: request toggle with the 10-bit temperature code, and acknowledge toggle. A
  code that arrives while a transfer is pending is dropped.

The toggles are synchronized by ``sync_2ff``, and the held data is sampled only after the
synchronized toggle has changed, so it is stable when it is taken. The constraints bound the
toggles and the held data to one core period (1 ns) across the crossing and check no hold there.
``init_done`` and the interrupt reach the pclk domain through ``sync_2ff`` as levels.

Floorplan
=========

Outline
-------

The outline is sized for 54% utilization, counted as standard cells, taps and macros over the
core area. With the planned figures:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Area
   * - 16 fakeram_256x128 (16.72 x 84.0 um)
     - 22,472 um2
   * - 4 fakeram_256x64 (16.72 x 42.0 um)
     - 2,809 um2
   * - Sensor (20 x 20 um)
     - 400 um2
   * - Standard cells and taps (estimate at LANES = 4)
     - about 7,000 um2
   * - Total
     - 32,681 um2

At 54% the core needs 60,520 um2, and at 2:1 that is about 348 x 174 um, long side north, with
the die 1.08 um larger on every side. Note that the macro row below needs 347.5 um, so the width
can't shrink. If the cell area comes out smaller, the width stays at the row's and the height is
reduced, which moves the ratio above 2:1.

The outline was sized at release 1.0, on that release's synthesized netlist (451ab03), and is
kept for later RTL. Its 11,803.4 um2 of cells, 25,680.6 um2 of macros and the sensor, and
105.6 um2 of taps give 54.00% of a 373.140 x 186.570 um core, a die of 375.300 x 188.730 um
(70,830 um2). Later RTL fills the same outline, so its netlist starts above 54% (the repaired
RTL's 12,940.2 um2 of cells start at 55.63%), and the floorplan check holds that figure below
the placement density of 0.60.

The first synthesis of every unit went the other way. It gave 135,406 cells and 16,622 um2 of
cell area, which puts the core at 396.4 x 198.5 um (53.98% at the floorplan, taps measured at
160 um2). That count is three times the planned 45,000 and above the specification's ceiling of
100,000 cells, and 81,107 of the cells are in the update engine, so the outline will move again
as the engine shrinks. SLVT cells were 26.2% of the count, against a limit of 32%. With three
lanes and the engine's mapping settled, run13 gave 95,601 cells and a die of 375.0 x 188.7 um at
54.0% utilization.

The first placement (run5) had the sessions at the west end of the row, as first planned, and
its worst register path ran from a session macro's read register to a lane about 250 um
away (-587 ps). The sessions therefore moved between the keys and the rule banks. The keys are
read only by the lookup front end, which sits over them.

Macro placement
---------------

The 16 large macros stand in one row along the south edge, in eight facing pairs. A macro's
pins are on one long side (M4), so the left macro of each pair is mirrored (MY) and the pins of
the two face each other across a channel of 10 um. From west to east the pairs are keys,
sessions and rule banks, so each memory lies under the logic that uses it and the session
macros sit beside the lanes, which take the session hop's data:

.. code-block:: text

   | key0 key1 | key2 key3 | ses0 ses1 | ses2 ses3 | pdr0 pdr1 | ... | pdr6 pdr7 |
     43.44 um per pair (16.72 + 10 + 16.72), 8 pairs = 347.5 um

The channels are kept free of cells, because rows that short get no taps (every row under 12 um is
removed, and taps stand every 25 um). Each channel faces 534 pins (267 signal pins a macro). At 10
um it has 277 M3, 208 M5 and 156 M7 vertical tracks, 641 in all, of which about 450 remain after
the straps and the router's capacity adjustment. The pin nets therefore also climb over the
pin-side half of each macro on M5 and M7, which the macros leave open because they block only M1 to
M4. The straps over the macros are kept sparse there, and a global route of the placed macros
checks it before detailed routing. Width left over widens the channels up to 12 um and then pads
both ends of the row. At the first synthesis outline the channels are 11.968 um (on the M7 grid),
with 332 M3, 249 M5 and 187 M7 tracks, and each end of the row is padded by 16.6 um.

The four FAR macros lie in one row of two facing pairs, about 87 x 42 um, against the north edge
above the lanes, and the result pins sit in a 56 um band east of them. The logic fills the north
band, about 90 um deep at the planned outline (48 um under the FAR row), in the order of the data
flow: the N4 parser, update engine and APB bridge in the west, the lookup front end in the middle
over the keys, the lanes and crossbars over the rule banks, and the reorder buffer beside the
result pins. The sensor is placed among the lanes, over the middle of the rule banks and halfway
between the macro row and the FAR row, with a 4 um placement halo in which the rows are cut. The
update engine reaches the far macros through two extra pipeline stages on its write and read paths,
which is harmless because its accesses are not latency-critical.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - Group
     - Pins
     - Edge
     - Position and layer
   * - N4
     - 75
     - north
     - Westmost, M5 and M7
   * - Descriptors
     - 130
     - north
     - Middle, M5 and M7
   * - core_clk
     - 1
     - north
     - Between descriptors and results, M7
   * - Results
     - 66
     - north
     - East of the FAR row, M5 and M7
   * - APB and irq
     - 84
     - west
     - M4 and M6
   * - core_rst_n, test
     - 36
     - west
     - M4 and M6

N4 runs from 8 um to a quarter of the width, the descriptors end 6 um west of the FAR row,
``core_clk`` sits 3 um west of it, and the results run from 4 um east of it to 4 um from the
corner. On the west edge the APB group takes the upper part of the logic band and the core reset
and test ports sit below it. The north edge carries 272 pins on 348 um, an average pitch of 1.28 um
against track pitches of 48 nm (M5) and 64 nm (M7), so the pin count sets no limit. The difficulty
is the funnel of the wide buses past the macros to one side, which the placement order above
follows.

Budgets
=======

Rule hop
--------

At the slow corner a cycle leaves 1.0 ns - 30 ps uncertainty = 0.970 ns, and with the 5% derate
0.92 ns. The hop is split so each of its three cycles has margin. The figures rest on the
abstract SRAM timing model and are estimates until placed timing replaces them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Hop cycle
     - Path
     - Budget
     - Margin
   * - Request (arbiter to macro pins)
     - 0.46 ns
     - 0.92 ns
     - 0.46 ns
   * - Read (macro to register beside it)
     - 0.31 ns
     - 0.92 ns
     - 0.61 ns
   * - Return and compare
     - 0.45 ns
     - 0.92 ns
     - 0.47 ns

Folding the FAR request into the compare cycle would have left 0.01 ns, which is why the FAR
request leaves from the registered record in the return cycle. The kit gives the SRAMs a typical
timing view only, so the constraints derate their own delays by 10% instead of 5%, which the
read cycle's margin covers.

Ports and droop
---------------

Each interface's budget applies to both directions (``n4_tready`` has the N4 budget,
``desc_ready`` the descriptor budget, ``res_ready`` the result budget). Every port is registered
at the pin, and ``n4_tready`` and ``desc_ready`` are also ANDed with the core reset, so that they
fall as soon as it asserts. This leaves 0.47 ns inside the block on N4 (0.5 ns external), 0.57 ns
on descriptors (0.4 ns) and 0.52 ns on results (0.45 ns), before derate. APB and ``irq`` have 4 ns
of the 10 ns pclk period. The droop path has 0.92 - 0.09 = 0.83 ns from the sensor pin to the
lanes' issue flops, against about 100 ps of logic and at most 130 um of wire.

Power and IR drop
-----------------

VDD and VSS have M1 rails, M5 and M6 straps every 10.8 um and a mesh fed from bumps 50 um apart in
both directions, M7 every 12.5 um and M8 and M9 every 25 um (a quarter and a half of the bump
pitch). Each SRAM takes its M4 supply up on three M5 strap pairs over the half away from its pins
and on one pair over the pin side, so the pin nets can climb over that half. VDDA has its own bump
over the sensor and an M9 strap there, joined to the sensor's VDDA pin by M8 pads in the gaps
between the VDD and VSS straps. Signals are routed on M2 to M7 and clocks on M4 to M7. The
specification's limits are 3% on VDD and VSS and 2% on VDDA, and the sign-off holds every net to
one figure, so every net is designed for 2%, which is 14 mV of 0.7 V. The macro figures for the
analysis are 1.8 mW per active 256x128 macro and 1.2 mW per 256x64 macro, 33.6 mW with all 20
active (48 mA), and the cells' share comes from the activity of the sustained workload. On VDDA the
sensor draws 0.4 mA, so the feed from the bump may have at most 35 ohm.

The bumps of VDD and VSS alternate on a 25 um checkerboard over the block, so each supply's bumps
are 50 um apart along both axes, and the site nearest the sensor carries VDDA. The chip's array
runs on past the block, so every site whose centre lies on the die counts, the row along the north
edge included (60 VDD and 59 VSS bumps). The sign-off takes up to three feed points on the M9
strap under each bump, listed in the configuration by ``make power-sources``. When only whole
pads on the die counted, the row along the north edge was missing and the cells there, 25 um from
the nearest bump row, saw 3.5% on VDD and 5.3% on VSS (run15).

A row that ends against an SRAM's halo is fed from one end only, and the SRAM clock buffers sit at
that end, so a pair of M5 straps runs just outside the halo wherever rows end there. The last VDD
strap of the M6 pattern lies 10.8 um below the core's top edge, so one more VDD strap on M6 runs
under the top M8 VDD strap, and the SRAM grid's south halo is 1.8 um so that the rail just below
the FAR macros keeps its vias. Without these, run20 saw 3.96% on VDD and 3.26% on VSS at the FAR
macros' clock buffers; run23 saw 1.80% and 1.83%. For the same reason the sensor grid's south and
north halo edges are drawn back from 4 um to the middle of a row, because the grid drops the via
stacks of a rail that a halo edge lies just beside, and the rail under the sensor is then fed
from its ends alone. ``make rail-feed`` holds every rail to a via stack at least every 20 um.
The rail vias are drawn with a 10 nm M2
enclosure, because the deck counts the 5 nm end cap of the V2 array above as none and then holds
a pin-access cut on the next track to the 30 nm corner rule (V1.S.3).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Net
     - Target
     - Load
   * - VDD, VSS
     - 2% (14 mV)
     - 33.6 mW of macros plus cells
   * - VDDA
     - 2% (14 mV)
     - 0.4 mA, at most 35 ohm

Open points
===========

* Every Modification and Deletion holds the N4 stream for about 10,500 cycles, because the FAR
  scan reads the 1,024 slots one engine access at a time. Reading the four macros in parallel
  (256 cycles) or keeping each rule's old FAR slot, so that a message without FAR changes needs
  no scan, would shorten it.
* A session holds at most 8 PDRs, 8 FARs and 8 distinct TEIDs, and a message that would pass one
  is refused. A UPF session with more rules (several QoS flows with their own filters, for
  example) is not mirrored. Raising the limit costs engine area, since the commit holds the
  session in flip-flops.
* The FAR table binds at about 480 two-FAR sessions, short of 768 sessions. The macro count is
  fixed for the slice, so this is left to chip integration.
* Each session remembers only its last commit (see Retransmissions). A request lost before the
  tap and retransmitted after a later commit of its session is dropped although the UPF applies
  it, and its RETRANSMISSION event looks like that of a true repeat. Remembering every commit of
  the retransmission period exactly would need about 24 bits for each commit that a session can
  make in seconds, which no spare field of the macros holds. A distinct event for a request that
  is older than the last commit, rather than equal to it, would at least tell the host.
* Commits follow the order of the responses at the tap, which can differ from the UPF's order
  after a lost response and two retransmissions. The tap can't always tell, so the engine should
  report a response accepted while an older transaction of the same session is pending. No event
  kind is assigned to it yet.
* The block serves one SMF peer per N4 stream, and it does not detect a second one.
  Transactions are matched on sequence number and procedure alone, and N follows one numbering.
  With two peers, a request with the sequence number of the other peer's pending request is
  dropped as a retransmission, a response can commit the other peer's transaction, and the
  sessions of a peer whose numbers trail N by 2^22 or more are no longer protected from repeats.
  Keeping the CP F-SEID address of the first Establishment and reporting any other would detect a
  second peer, and a small table of peers, with one N each, would serve several.
* Pending requests are limited by free records, and Establishments stop staging at 192 free
  records. Beyond four Modifications and Deletions at once, and beside Establishments staged at a
  lower fill, the staging reserve no longer guarantees their records (see Capacity and the staging
  reserve). A request that finds none is dropped and reported (NO_RECORDS), although the UPF
  applies it. Near the usable figures admission would refuse the Establishments dropped at the
  floor, but a burst that leaves only 192 records free at a lower fill loses the rest. The
  TABLE_FULL counter and event are kept in the register map but are never raised.
* The longest transaction timeout is 4,095 units of 1,024 cycles, about 4.19 ms. A response that
  the UPF sends later than that after its request is skipped, so the mirror misses a change that
  the SMF, whose retransmission timer runs in seconds, takes as done. The host sees the TIMEOUT
  event. TXN_TIMEOUT = 0 avoids the loss, at the price of records held by requests whose
  responses never come.
* STATUS bit 1 (engine busy) covers a message from its first operation to the end of its staging
  or commit and every pending transaction, not operations still inside the N4 parser, so a host
  must allow a few cycles after the last beat before it relies on the bit.
