=========================
Algenib-CLS design review
=========================

The block's architecture was reviewed before design work began, by reviewers who had only the
requirements and the architecture itself. They worked concrete cases through it and reported the
faults they could show. R1 to R12 are their findings with the fix taken into the design. R1 stays
open, because the macro count is fixed for the slice. R13 to R18 come from a second reading of the
architecture, in which cases were worked through on paper and nothing was run. The design answers
R13 to R16 by construction. R17 and R18 were fixed later, each after a test had shown the failure
on the design as it stood. Their fixes changed the architecture (the chain of pending requests and
the remembered last commit). R19 to R23 come from a fresh reading of those two changes, made with
only the requirements, the architecture and its first review, and the specification's sections on
records and the update protocol, without the RTL or the testbench. Cases were worked through on
paper, and each finding then got a case in ``+test=pending``. R19 and R20 failed on the RTL and
were fixed there after the RTL freeze, each with the failing case as its reason; R21 and R23
passed on the RTL as it stood, and only the specification's text changed; R22 is a limit.

Tests are runs of the top-level testbench (``+test=NAME``) and runs of the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - An ordinary PDU session has two FARs, so 512 sessions fill the 1,024 FAR slots, and the
       Modification that turns a downlink FAR from buffer to forward after paging finds no free
       row and is dropped.
     - high
     - A FAR-only message writes FARs in place. Capacity is stated as storage less the staging
       reserve (960 FAR slots), admission keeps the reserve, and the limit of about 480 two-FAR
       sessions stays an open point.
     - ``+test=capacity``: fill to the usable capacity, then a buffer-to-forward Modification
       that must apply.
   * - R2
     - The FAR request folded into the first rule hop's compare cycle uses 0.91 of 0.92 ns at
       the slow corner, so setup fails or the first-rule latency becomes 14 cycles.
     - high
     - The FAR request leaves in the return cycle from the registered record's FAR slot, before
       the compare, and its data is dropped on a mismatch.
     - ``+test=uncontended`` (first-rule latency at most 13 cycles). Placement run, timing of
       the FAR request path at the slow corner.
   * - R3
     - Session index 37 is freed with its record still pointing at records that a later
       Modification reuses. A new session takes index 37, its key is inserted before its record
       is written, and a packet walks another session's records.
     - high
     - An Establishment writes the record first, and each key insert after it is a switch. A
       Deletion writes the record empty before its grace wait.
     - ``+test=reuse``: delete, reuse the records, establish on the freed index under traffic,
       with a check that no result names another session's PDR. Murphi model of the engine and
       lanes.
   * - R4
     - A lost Establishment Response makes the SMF retransmit with the same sequence number, and
       the mirror creates a second session with the same SEID that the Deletion never removes. A
       second Modification sent before the first response is dropped though the UPF applies it.
     - high
     - Requests are staged and committed in the order of their responses, several per session.
       An Establishment whose UP F-SEID exists and a Create whose ID exists are
       retransmissions, dropped and counted.
     - ``+test=protocol``: retransmitted Establishment and Modification, two pipelined
       Modifications of one session. Murphi model of the message protocol.
   * - R5
     - A PDR with ToS value 0xB8 and mask 0xFC misses a packet with ToS 0xBA, because the record
       holds no mask.
     - medium
     - A 16-entry table of ToS value and mask pairs, and a 4-bit class in the record. A field
       that can't be held sets host-check and is not compared.
     - ``+test=basic``: masked ToS matches. ``+test=protocol``: ToS 0xBA against 0xB8/0xFC, a
       17th class that sets host-check, and its release.
   * - R6
     - After an odd number of APB accesses a core reset alone leaves the request toggle at 1 and
       the acknowledge at 0, so the core repeats the last write and the next access gets the
       wrong acknowledge. The temperature handshake fails the same way.
     - high
     - Either reset clears both halves of each handshake through a reset synchronizer. Core
       registers answer PSLVERR until the core is out of reset and initialized. Each reset's
       minimum length (40 ns) covers the slower synchronizer.
     - ``+test=resets``: core reset alone after an odd number of writes, then an access in the
       first cycle after reset, the same for presetn and for the temperature handshake, in each
       cycle of a transfer. ``+test=sensor`` for the temperature path.
   * - R7
     - The macros keep their rows through a core reset and power up random, so a descriptor in
       the first cycle after reset hits a stale session, and the first Establishment takes rows
       of live sessions.
     - high
     - An initialization phase after every core reset clears the key and SEID rows and builds
       the free chains in about 260 cycles, with the ports not ready until it ends.
     - ``+test=resets``: reset in mid-traffic from random flop state, with a descriptor and an
       Establishment offered through the reset and taken when initialization ends. A run from
       random and all-ones macro contents is not made yet.
   * - R8
     - The UP F-SEID and chosen F-TEIDs arrive only in the response, so their inserts happen at
       commit, and some fail after 16 moves. A new key inserted before the switch also shows a
       mixed result.
     - high
     - An 8-entry stash in flip-flops backs the key and SEID tables and is searched with the
       four ways. A lane whose list has no PDR carrying the descriptor's key reports
       NO_SESSION.
     - ``+test=capacity`` with colliding TEIDs and SEIDs, so both stashes are used.
       ``+test=race``: a Modification with chosen F-TEIDs under traffic, each result checked
       against the old and the new version.
   * - R9
     - FAR macros stacked in the north-east corner leave a 6 um strip above the last rule banks
       for their read registers, and 1,090 nets meet at one 10 x 6 um opening.
     - high
     - The FAR macros lie in one row of two facing pairs against the north edge above the
       lanes, with the result pins east of them.
     - Placement run, with a layout picture and a congestion map of the north-east quarter.
   * - R10
     - A 10 um channel faces 534 pins and has about 450 usable vertical tracks, and the outline
       leaves no width to widen it.
     - medium
     - Pin nets also climb over the pin-side half of each macro on M5 and M7, with sparse straps
       there.
     - Global route of the placed macros, no overflow.
   * - R11
     - With all 2,048 PDR records in use, a Modification that changes a session's first PDR
       can't copy it and is dropped.
     - medium
     - Usable capacity is storage less a reserve for four transactions (1,792 PDR records).
     - ``+test=capacity``: fill to the usable capacity, then a Modification that must apply.
   * - R12
     - Sign-off holds every supply to one IR-drop figure, so at 3% a VDDA feed of 44 ohm (2.5%)
       passes and misses the 2% requirement.
     - medium
     - The figure is set to 2%, and VDD and VSS are designed for 2% as well.
     - signoff ir on the routed block.
   * - R13
     - Modifications at full capacity use up the reserve, and the next commit can't copy.
     - high
     - None needed. The reserve serves only staging and copies, which return to the free
       chains, and any net growth into the reserve is refused (EVENT_REFUSED).
     - ``+test=capacity``: growing Modifications at full capacity are refused, and a
       Modification without growth still applies.
   * - R14
     - A packet carries a key that a Modification adds or removes while it commits.
     - high
     - None needed. Keys are removed before the switch with a grace wait in between, and new
       keys are inserted after the switch, so the packet sees the old or the new version.
     - ``+test=race``. Murphi model of the engine and lanes, which fails with either key step
       moved across the switch.
   * - R15
     - The grace snapshot misses a descriptor that is moving from the front end into a lane.
     - high
     - None needed. The snapshot is taken on the reorder buffer's pending slots when the write is
       done, and a slot covers its descriptor from intake to result.
     - ``+test=race``. Murphi model of the engine and lanes, which fails with a snapshot of
       stages or a snapshot at acceptance.
   * - R16
     - Scan capture between the core and APB trees is not timed, because func treats the clocks
       as asynchronous and shift fixes ``scan_en`` at 1.
     - medium
     - The shift mode fixes ``test_mode`` at 1 and leaves ``scan_en`` free, so ``scan_clk`` times
       the capture paths too, those between the two trees included. The APB tree is delayed at
       its root to the core tree's latency, and hold in shift is repaired after the clock tree.
     - run15, run20 and run23 in shift. Before the delay and the repair, shift hold missed by
       424 ps (run14). At sign-off run20 still missed by 17.2 ps on N4 input ports; with shift
       hold repaired on the global routes too, run23 meets it (+6.0 ps at FF).
   * - R17
     - A Modification is committed and its response lost after the tap. A later Modification of
       the session commits, then the SMF retransmits the first one, and the engine applies it
       again, undoing the later one.
     - high
     - Each session keeps the sequence number of its last commit, in its record's state byte
       and a spare session record, and a Modification or Deletion that is not newer is dropped
       on arrival. The number is forgotten 2^22 requests later. The rule also drops a request
       lost before the tap and retransmitted after a later commit, which is stated as a limit.
     - ``+test=protocol``: a Modification repeated after a later one (FAR and a removed PDR),
       and a session left alone while the sequence numbers run past half their range.
       ``+test=registers``: the RETRANSMISSION event with the session index. The repeat failed
       in both runs before the fix. Murphi variant NEWEST_COMMITTED for the limit.
   * - R18
     - Five requests are pending before the first response. The fifth finds the transaction
       table full and is dropped, although the UPF applies it, so the mirror keeps a deleted
       session or wrong rules.
     - high
     - The transaction table is gone. Each request ends with a trailer record, the trailers of
       pending requests are chained, and a response searches the chain, so free records are the
       only limit (R19 later kept part of them from pending Establishments). CAPABILITY bits
       11:8 read 0.
     - ``+test=protocol``: five requests pending, and five Deletions answered out of order
       followed by an Establishment that reuses the last SEID. ``+test=registers``: 22 pending
       requests, no drop, timed out oldest first, then the records used up so that an operation,
       a trailer and a request each find none. Both runs failed before the fix.
   * - R19
     - The block holds 448 sessions of four PDRs (the usable 1,792 records), 32 Establishments
       are pending without responses and leave no free record, and the paging Modification that
       turns a FAR from buffer to forward is dropped (NO_RECORDS), although the UPF applies it. A
       Modification staged before the burst is refused at its commit.
     - high
     - Pending Establishments stop staging at 192 free records, so together they hold at most one
       transaction's share of the reserve. A request stages at most 42 records within the
       session limits and a commit adds at most 16, so four Modifications or Deletions pending at
       once always fit (4 x 42 + 16 = 184). A fifth, or a burst of Establishments at a lower fill,
       is stated as a limit.
     - ``+test=pending``, case ``reserve``: the burst, the paging Modification and the earlier
       one both apply, then a Modification that takes the last records and a Deletion and a
       response that find none. ``+test=registers``: Establishments run out at 192 free records.
       Both failed before the fix.
   * - R20
     - After a core reset the newest sequence number N reads 0, and an SMF whose numbering stands
       at 9,000,000 never replaces it (only 1 to 2^23 - 1 ahead does), so every session's last
       commit counts as forgotten and a retransmitted Modification is applied again.
     - medium
     - N has a valid flag, which a core reset clears, and the first Establishment, Modification
       or Deletion Request loads N whatever its value.
     - ``+test=pending``, case ``high``: Modifications 9,000,001 and 9,000,002 commit and the
       repeated 9,000,001 is dropped with a RETRANSMISSION event. It failed before the fix.
   * - R21
     - The text does not say where the chain of trailers ends, how the last trailer moves when
       the youngest one is answered, or how the chain empties. Built as written, request 13
       reuses the record of answered trailer 12, and the append overwrites its operation.
     - medium
     - The RTL already keeps an empty-chain flag, stops the search at the last trailer, moves
       the last trailer back when the youngest is answered and empties the chain with the only
       one. The specification now states these rules and the link of a new trailer.
     - ``+test=pending``, case ``chain``: 11 and 12 pending, 12 answered, 13 staged in 12's
       records, 13 and 11 answered, a repeated 11 skipped. It passed; with the move of the last
       trailer removed from a copy of the RTL it failed.
   * - R22
     - Two SMF peers that use the same sequence number collide: the second request is dropped as
       a repeat, the first peer's transaction takes the second peer's response, and N follows
       whichever peer leads.
     - high, with two peers
     - The requirements do not say how many SMF peers a UPF has. The specification states one
       SMF peer as a limit of the block, with what goes wrong beyond it.
     - No test.
   * - R23
     - A response slower than the longest transaction timeout is skipped, and the SMF, which has
       its response, never retransmits. The finding took a 16-bit TXN_TIMEOUT of 65,535 units,
       which the stamp could not reach.
     - medium
     - TXN_TIMEOUT has 12 bits, so the longest timeout is 4,095 units of 1,024 cycles (about
       4.19 ms), which the 16-bit stamp covers, and each timeout is a TIMEOUT event. A response
       later than that is lost, which is stated as a limit; 0 turns timeouts off.
     - ``+test=pending``, case ``timeout``: a response one unit before the timeout commits and a
       later one finds a TIMEOUT event. It passed; with the stamp forced to 0 in a copy of the
       RTL it failed.

Both Murphi models pass, and each fails when the choice behind R3, R14 or R15 is reversed. All
eleven testbench runs pass under the sign-off command, with the fixes of R19 and R20. The placement run meets the placed timing target,
and its global route estimate has an overflow of 11 (run12). The clock tree, detailed routing,
hold at FF and signoff ir have not been run.
