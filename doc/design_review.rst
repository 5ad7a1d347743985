=================================================
Link-layer exerciser card: design review results
=================================================

Before design work the plan was worked through case by case at its rates, buffer depths,
clock crossings, resources and pins, and its budgets were recomputed. Every fault that
could be shown with a failing case was fixed in the plan. The table keeps each one with its
severity, the fix (or the reason for none) and the test or run that covers it. Rows 1 to 13
come from the first pass over the architecture, rows 14 to 18 from a second pass over the
fixed plan, and rows 19 to 27 from the protocol models. Rows 28 to 44 come from the work
on release 1.0: the latency measurement, the event store, lanes that never align, the
replay checker at the shortest packets, the rule engine's range table with the review of
that change (rows 37 to 40 and 44), the partner engine and the forwarded clock's delay.
Rows 45 to 48 are the defects mended in release 1.1, rows 49 to 51 come from the review
of that change, and row 52 from the tests of release 1.2. Row 49 is mended in release 1.3.

A row whose covering test does not exist says so. The scenarios named below run on the card
in the top-level testbench, and each is judged by the reference model. The commit in a row
is the one at which its test first passed. Every unit test and scenario that a row names
passes at the release RTL of 683db01, except the two scenarios of row 52, which are listed
misses. ``make coverage`` there, which runs every scenario of both images, ends with
``113 passed, 2 failed``, the two being those of row 52.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - SRAM B was planned on banks 4 and 3, which hold 24 + 64 = 88 pins, while its
       interface needs 93 (72 data, 17 address, clock, chip enable, write enable, output
       enable).
     - High
     - Board placement kept. SRAM B takes five more pins at the lower end of bank 2, and
       the pin plan counts every bank from the package database.
     - ``make pins`` passes (10 checks) in ``make test`` at 550992c: it checks the pin plan
       against the package database and the top level, and the 12
       ``tests/cases/pins_bad_*.lpf`` copies show each check failing. The full place and
       route at 68d2fb6 placed every port on its pin.
   * - 2
     - A rule duplicating every tenth 512-byte packet at full load adds 65 symbol times
       each time, while skip removal drains about 2 per 1,538. After about 20 duplicates
       the elastic buffers overflow, unselected packets are lost and unrelated ACKs are
       delayed by microseconds. Held-DLLP releases add to it the same way.
     - High
     - Duplicates and releases are admitted only while the standing backlog plus their
       length stays under the admission limit. Refusals and any elastic overflow are
       logged.
     - Scenarios ``review2_dup_every_packet``, ``review2_dup_enabled_at_full_load`` and
       ``saturated_short_dup10`` pass at 550992c: refusals logged, nothing lost, every unit
       within 1.5 µs outside long-duplicate spans (at most 1,245 ns) and within 1.5 µs plus
       the copy's length inside them (at most 1,625 ns).
   * - 3
     - A partner 200 ppm fast at full load that sends one SKP per set leaves nothing to
       remove. Latency passes 1.5 µs after about 4.5 ms and the elastic buffers overflow
       after about 0.1 s with every rule off.
     - Medium
     - Link assumption of at least two SKPs per set (three nominal), with the 650 ppm
       arithmetic. Idle symbol times are removed too, the card inserts no set of its own
       when a forwarded one is due, and a one-SKP set during a backlog is logged.
     - Scenarios ``review3_fast_partner`` (at most 719 ns) and ``one_skp_partner`` (one
       ``EV_ONE_SKP``) pass at 550992c. The 3 ms runs ``drift_plus_200_long`` and
       ``drift_minus_200_long``, outside the quick set, settled at about 850 ns and then
       stayed within 8 ns before the shell was pipelined.
   * - 4
     - The clock monitor watched a toggle in the receive domain, which is held in reset
       while the clock is lost, so a returning clock was never seen and forwarding never
       resumed without a reload.
     - High
     - The monitor samples a free-running divide-by-16 counter outside the receive reset
       and ignores the gap of the ECLKSYNCB and CLKDIVF sequence.
     - Lane unit test (``tests/unit/lane``): a 20 µs clock stop recovers in 33.7 µs. On the
       card ``clock_stop_mid_packet`` and ``clock_stop_between_packets`` recover in 30.9
       and 31.4 µs. Both pass at 0f5fde0.
   * - 5
     - A withheld ACK passes the checker's tap 0.3 µs before the sender's 20 µs timer
       expires. The sender replays correctly, but the checker restarted its model timer at
       the tap and reports an early replay.
     - Medium
     - The model timer restarts when the ACK is sent, and a timer replay is legal if it is
       due under the previous or the new restart within the grace time.
     - ``review5_sweep_correct`` and ``review5_sweep_wrong_timer`` pass at 550992c. The
       wrong timer draws ``EV_REPLAY_EARLY`` since the checker restarts its early bound
       after an idle window (row 26).
   * - 6
     - An ACK released toward a transmitter that is static after a clock loss, or lost in a
       transmit reset, is counted by the checker but never reaches the sender, which then
       replays packets the checker thinks acknowledged.
     - Medium
     - The acknowledgement tap reports a DLLP when the lane transmitter sends it. Releases
       wait while the transmitter is static or in reset. While the sender's own port is
       down, the checker keeps its ack floor and suspends its timer checks (specification,
       Link loss of the sender's port).
     - ``review6_hold_across_tx_reset`` and ``review6_hold_across_clock_loss`` pass at
       550992c. For the sender's own port, ``registers_and_soft_resets`` passes at f03215c
       (rx_b down with packet 47 outstanding, no event), and so do the link-loss cases of
       the checker unit test: a correct sender with a wide ACK tapped in the outage draws no
       event, and a replay from a long-acknowledged packet or a missing replay after the
       return is flagged.
       The transmit reset test in ``tests/unit/resets`` (d4e6d32) resets each
       transmit domain six times in mid-traffic and finds every ACK that the tap reports
       on the wire, and every ACK sent outside a reset reported once.
   * - 7
     - Holding every second ACK for 5 µs delivers ACKs 12, 16, 10, 14. The device sees a
       reorder that a direct link never makes, and the checker's acknowledged number steps
       back and later flags a correct full window.
     - Medium
     - While a DLLP is held, later ACKs and NAKs queue behind it in order and ACKs merge.
       The checker ignores an ACK older than its last acknowledged number.
     - Scenarios ``review7_hold_every_second_ack`` and ``rule_withhold`` pass at 550992c.
   * - 8
     - A code error on the STP of new packet 100 hides it, so 101 onward are reported as
       window violations until the replay. A bit error in the sequence field can cause a
       false mismatch.
     - High
     - Packets are classified only with good framing and CRC. After a receive error a
       forward jump inside the window is accepted, the skipped slots are marked missing and
       a link error is logged.
     - Scenarios ``review8_errors_stp_seq_body`` and ``wire_errors`` pass at 550992c.
   * - 9
     - The partner's clock stops 20 beats into new packet 500. Framer, rule engine and
       checker are left inside the packet, and the replay after return is merged into it or
       compared against a slot that is 44 words stale.
     - High
     - The receive framer closes an open packet with an aborted last beat that every unit
       passes on. The checker treats an aborted original like a bad-CRC one and marks a
       partial compare incomplete.
     - Scenario ``clock_stop_mid_packet`` passes at 550992c: no false mismatch and every
       checker event as the reference model predicts.
   * - 10
     - An open SRAM address line aliases slots k and k + 1,024, and a mem-domain reset loses
       the writes of about 50 packets. Byte parity passes on the stale words, so both look
       like replay mismatches from a correct sender.
     - Medium
     - The check byte covers data, sequence number and beat number, a per-slot valid bit
       is cleared when a write is lost, and SRAM faults are their own event.
     - Checker unit test (``tests/unit/checker``), and scenarios ``review10_mem_reset`` and
       ``review10_stuck_address``, which pass at 550992c. The reset tests in
       ``tests/unit/resets`` (d4e6d32) check the lost-write bound of both controllers over
       eight mem resets against its rule, and that the checker's walk back clears slots of
       the newest packets after each of four mem resets in mid-traffic, with no mismatch.
   * - 11
     - Rules compared in LUTs against registers cost about 152 LUTs and 271 flip-flops each,
       about 19,500 LUTs for 128 rules, against 16,000 for both engines.
     - Medium
     - Value and mask matching moved to ternary match tables in sixteen EBRs per engine (up
       to 72 rules). Counters count down. Flip-flops are budgeted per unit.
     - Run record ``runs/ooc_rule_engine.md``: one engine placed and routed alone at 64 and 70
       rules uses 10,419 and 11,163 LUTs, 7,179 and 7,629 flip-flops and 19 and 20 EBR, at
       112.3 to 123.1 MHz against 107 MHz. The tables removed the flip-flop problem, but
       the engine is still 30% over its LUT estimate (see the README).
   * - 12
     - The enable mask was fixed at 64 bits, so rules 64 to 69 had no enable after the move
       to 70 rules.
     - Low
     - The mask is as wide as the rule count and is committed in one step.
     - Rule engine unit test fires rule 69 of 70. Scenario ``review12_rule69`` (a second
       build with 70 rules, outside the quick set) fired rule 69 on the card.
   * - 13
     - Alignment by slipping one bit per comma needs up to nine more skip intervals (about
       280 µs) after a clock return, because COM comes only in skip ordered sets.
     - Medium
     - Each lane searches all ten bit offsets at once, so one COM sets its alignment. When
       the release falls inside the lane skew of a COM, only some lanes see that set, and
       link control restarts the alignment for the next set.
     - Lane unit test (``tests/unit/lane``) aligns every lane from the first COM after a
       clock stop. On the card ``clock_stop_mid_packet`` forwards again 30.9 µs after the
       clock returns at 550992c. The lane unit test ``link_return`` moves a set across the
       release under up to 32 symbol times of lane skew, and the link comes back on the
       first set that every lane received, without an overflow, at 27b42c8. It fails at
       8b1ef2f, before the restart.
   * - 14
     - A 512-byte duplicate on an idle link adds 1.3 µs to a nominal 0.6 µs, so the latency
       limit refuses every duplicate of a long packet.
     - Medium
     - One full-length duplicate is admitted whenever no earlier insertion's backlog
       remains. Its delay counts as that rule's deliberate delay, its start and end are
       logged, and other insertions keep the latency limit.
     - Scenarios ``dup512_idle`` and ``review2_dup_enabled_at_full_load`` pass at 550992c.
       No scenario yet tries a second insertion during the backlog on an idle link.
   * - 15
     - Withheld ACKs that merge into the newest either keep being pushed back while ACKs keep
       coming, or leave before their own hold time. A bad-CRC ACK merged into a good one
       replaces it.
     - High
     - Each withheld ACK or NAK keeps its own release time, never earlier than the entry
       ahead. Only good-CRC ACKs whose release times fall in the same microsecond merge.
     - Scenario ``withhold_100us`` passes at 550992c.
   * - 16
     - A saturated link draining a backlog sends only one-SKP sets, so a downstream device
       200 ppm slower has nothing to remove and overflows.
     - Medium
     - The transmitter never sends two successive one-SKP sets. A downstream device can
       still shed one symbol every two intervals (325 ppm), and the card still absorbs its
       own 200 ppm.
     - Scenarios ``saturated_short_dup10`` and ``one_skp_partner`` pass at 550992c. In
       ``one_skp_partner`` partner B never saw two successive one-SKP sets.
   * - 17
     - The card itself misses a packet that the sender sent correctly (bad CRC in the middle
       of a replay, or packets lost during link recovery), and the checker accuses the
       sender of a window or order violation.
     - High
     - After any receive error or link return the checker allows one forward jump within
       the window from the replay position as well as from the next new number, and logs a
       link error instead of a violation.
     - ``replay_100_110_corrupt_104`` passes at 550992c. ``clock_stop_between_packets``
       passes at 0f5fde0, where the reference model follows the link-return rule of the
       specification: packet 112 starts before the set that brings the link back and is
       lost, and the checker logs the jump to 113 as a link error. For the reset boundary
       the receive reset test in ``tests/unit/resets`` (d4e6d32) releases each receive domain
       at every phase of a COM period and finds every lane starting at the first COM
       sampled after the release, with no symbol lost after it, so the card misses only
       what arrives before the reset ends and before the next deskew. ``reset_rx_a`` and
       ``reset_rx_b`` pass at f8446e9 with the reset assertions on, and their 1 µs reset
       keeps the link up, as the reset plan requires, which ``resets/rx_soft_reset_link``
       and the scenarios' read of ``LINK_COUNTS`` check.
   * - 18
     - In the emulator, a lost receive clock on one port shuts down the other port's link.
     - Medium
     - Loss of one port's receive clock affects only that port. The opposite-transmitter
       shutdown is an inline action requested by the central region, and the emulator's
       central region never requests it.
     - ``emu_clock_stop_a`` passes at 0fff201: device A's clock stops for 20 µs in mid-traffic,
       port B keeps its link, traffic and acknowledgements with no event, and port A
       recovers 34.4 µs after the clock's return. ``emu_no_clock_a`` passes at 0fff201 with
       port A left without a receive clock from power-up while port B runs a full test.
   * - 19
     - A timer replay's first packet reaches the card with a bad CRC. The checker sees no
       replay start and reports the correct sender's replay as missing.
     - Medium
     - A receive error restarts the missing deadline.
     - Case ``model_missing_after_rx_error`` passes on the card at 550992c and in the
       reference model's unit test. The message model passes with the fix.
   * - 20
     - The NAK credit was cleared when the checker's window was empty, though the sender
       still held a packet the checker had seen only with a bad CRC. The second replay of a
       duplicated NAK was reported early.
     - Medium
     - Only replay starts use up NAK credits.
     - Case ``model_duplicate_nak_after_bad_packet`` passes on the card at 550992c and in
       the reference model's unit test. The message model passes with the fix.
   * - 21
     - New packet 1, sent before ACK 0 reached the sender, was taken as a timer restart,
       and the sender's timer replay was reported early.
     - Medium
     - As row 26.
     - Case ``model_new_packet_before_ack_arrives`` passes on the card at 550992c and in
       the reference model's unit test. The message model passes with the fix.
   * - 22
     - A legal timer replay began with a bad-CRC packet. The next packet looked like a late
       start and was reported early.
     - Medium
     - No early check and no NAK credit right after a receive error.
     - Case ``model_bad_first_replay_packet`` passes on the card at 550992c and in the
       reference model's unit test. The message model passes with the fix.
   * - 23
     - A corrupt-sequence rule forged packet 1 while the real packet 1 arrived bad, so the
       checker's next new number lags the sender.
     - Low
     - None. It needs a rule that forges the expected number together with a lost packet.
       The specification lists it among the cases the checker cannot judge.
     - No scenario, because the model excludes the case.
   * - 24
     - A timer replay and two NAK replays from a duplicated NAK, with one replayed packet
       seen as new, used up a single pending-NAK flag and reported a replay early.
     - Medium
     - A NAK credit counter (up to 15) replaces the flag, and a start that the timer
       explains uses no credit.
     - Case ``model_duplicate_nak_after_bad_packet`` passes on the card at 550992c and in
       the reference model's unit test. The message model passes with the fix.
   * - 25
     - A replay start right after a receive error used the NAK credit meant for the next
       replay, which was then reported early.
     - Medium
     - As row 22.
     - Case ``model_bad_first_replay_packet`` passes on the card at 550992c and in the
       reference model's unit test. The message model passes with the fix.
   * - 26
     - A replayed packet the checker had never seen looked like a new packet into an empty
       window and restarted the early bound, so the next timer replay was reported early.
     - Medium
     - A new packet into an empty window restarts the early bound only when no receive
       error has left doubt and the emptying ACK is at least the grace time old. Without
       the second half a sender with a short timer went unflagged after an idle window
       (``review5_sweep_wrong_timer``).
     - Case ``model_new_packet_before_ack_arrives`` passes on the card at 550992c and in
       the reference model's unit test. ``review5_sweep_wrong_timer`` passes in the quick
       set at 098d0a9 and at the release commit.
   * - 27
     - With speculative shadow writes, a bad packet whose header read 4 was taken as a
       forward jump and wrote slot 0, which held packet 0 within its grace time. The replay
       of packet 0 then read packet 4's data.
     - High
     - Shadow writes wait for the packet's last beat and are dropped if it ends bad, and
       SRAM commands stay in packet order.
     - Case ``model_bad_header_forward_jump`` passes on the card at 550992c and in the
       reference model's unit test. The pipeline model passes with the fix.
   * - 28
     - In ``review2_dup_enabled_at_full_load`` partner B repeats ACK 46 after 280 ns, sooner
       than the card forwards the first one. The latency scripts paired each output with the
       latest identical input, so the first ACK read 265 ns pin to pin and the second was
       left out. The same pairing can hide a unit over 1.5 µs behind an identical later one.
     - Medium
     - Latency is taken from the reference model's matching of every input to the output
       the card made of it, in stream order with drops, copies and held ACKs placed by the
       rules. The model fails any unit below the least latency of the specification's
       Latency section, and the runner fails an output the model cannot pair.
     - Reference model unit cases ``latency_below_least``, ``dllp_below_least``,
       ``repeated_ack_paired_in_turn`` and ``repeated_ack_first_early`` in ``make test``.
       The 13 latency scenarios at 6413c11 read 450 ns at least and 1,283 ns at most
       outside long-duplicate spans, with no unit unpaired.
   * - 29
     - A record written into an empty event store was counted in the next cycle, one cycle
       before the store's output register held it. A record word answered in that cycle
       returned the slot's previous record, and a ``RECORD3`` read there removed the new
       record unread, so its event was lost.
     - High
     - The host sees the store through a copy of the write pointer that is one cycle late,
       so the count, the record words and the removal all wait until the output register
       holds the record. ``EVENT_CONTROL`` bit 2 stays set until the count includes a
       lost-event record.
     - The three timed-read phases of the event capture unit test read every record word,
       ``EVENT_COUNT`` and ``EVENT_CONTROL`` at offsets 0 to 6 from a record entering an
       empty store or one of a single record, and after a removal at offsets -6 to 6 from
       the entry. They fail with 10 errors on the store before the fix and pass at 4411aeb,
       where all 78 quick scenarios of both images pass too.
   * - 30
     - ``STATUS`` bits 0 to 2 were the three PLL lock outputs, sampled by the core-domain
       read register with no synchronizer, so a read while a lock changed could capture a
       metastable level.
     - Low
     - Each lock output passes a two-flop level synchronizer on the core clock before the
       read register. Synthesis merges the flip-flops of bits 0 and 1 with the identical
       synchronizers of the transmit clock start-up.
     - ``make synth`` of both images at 4411aeb builds, and the inline netlist has a
       two-flop chain from every ``LOCK`` output to ``STATUS``. The crossing check starts its paths only at
       flip-flops and block RAMs, so it lists no PLL lock crossing, before or after the
       fix.
   * - 31
     - Partner A's clock returns with lane 2 held low, so that lane never sees a COM. Link
       control restarts the partial alignment on every set, keeps ``rx_lost`` low and
       transmitter B running with idle, and logs nothing. Device B sees a live link that
       forwards nothing, which a direct link would not show. After a receive reset the
       link even stays up.
     - High
     - After ``ALIGN_LIMIT`` (80 µs, above the 63.1 µs that a healthy link can need) link
       control logs ``EV_LANE_NOT_ALIGNED`` with the missing lanes, drops ``link_up`` and
       raises ``rx_lost``, so the opposite transmitter drains as after a clock loss. It
       keeps retrying on every set.
     - Cases ``lane_stuck_a`` and ``emu_lane_stuck_a`` and the lane unit test
       ``link_ctl_lanes`` pass at d6c4608 and fail with the link control of 6ec8554.
   * - 32
     - The stuck lane of row 31 recovers 120 µs after the clock returned. Forwarding must
       resume within 100 µs of the cause going away, with the checker's window kept.
     - Medium
     - The link comes back on the first set on which every lane aligns, at most two skip
       intervals after the lane (66.4 µs to the far pins), and logs ``EV_LINK_UP``. The
       checker takes the outage as a link loss.
     - Cases ``lane_stuck_recovers_a`` (first packet 4.1 µs after the lane) and
       ``emu_lane_stuck_recovers_a`` (first ACK 2.5 µs after) pass at d6c4608.
   * - 33
     - A lane that fails while the link is up keeps its alignment, because only a receive
       reset clears it. The framer loses its deskew at the next set and the port goes down
       at the limit, but the lane event names no lane.
     - Low
     - None. The mask is zero in that case, as the interface description says, and the
       port comes back by the same retries once the lane recovers.
     - No scenario. The reference model fails any run whose lanes stop while the link is
       up, because it does not model the case.
   * - 34
     - A sender replays 12-byte packets at full load, and a long duplicate holds its receive
       framer. The run of up to 148 two-beat packets that drains the backlog reaches the
       checker at one beat per cycle, but its issue stage took 3 cycles per packet and fell
       49 packets behind its 16 descriptors. The packets that found no descriptor were
       reported as overruns and their replays were not compared.
     - Medium
     - The issue stage moves to the next packet in the cycle it takes the last beat, so it
       takes 2 cycles per two-beat packet. The descriptor queue stays at 16, of which the
       run uses 12.
     - Unit run ``checker_full_rate_stall`` at c94ac3e and 75960ae, and case
       ``checker_short_replay_long_dup`` at 75960ae, which fails at 6ec8554 (113 of 120
       replays compared). ``emu_checker_short_replay`` covers the emulator image, whose
       receive side never stalls, and passes at 6ec8554 too.
   * - 35
     - A new 512-byte packet among 12-byte packets at full load holds the issue stage for
       its 64 writes after its last beat, while about 20 short packets arrive. They need
       about 27 descriptors, and after a stall about 43.
     - Medium
     - The issue stage writes a new packet's beats as they arrive instead of after its
       commit, so a long packet holds it only while its own beats arrive. A writing packet
       that ends bad clears its slot's good bit at the commit. The queue stays at 16
       descriptors, of which the worst case uses 12, and the emulator image takes 9 LUTs
       fewer.
     - Unit run ``checker_long_full_rate_stall`` and case
       ``checker_long_then_short_full_load`` at 5b56558, with every replay compared (1,146
       and 101). The unit run compares 884 of 1,146 at 50d920f, and the case 95 of 101 at
       75960ae.
   * - 36
     - New packets and replays of two beats that alternate at one beat per cycle need 7
       memory cycles in every 5.
     - Low
     - None, because only a sender off the protocol, or a replay in which every second
       original was lost, makes the pattern, and only after a stall. The overrun is
       reported.
     - Unit run ``checker_full_rate_beyond`` at c94ac3e and 75960ae.
   * - 37
     - With the range compares and qualifier counters in LUTs (about 108 LUTs a rule, 128
       rules), the emulator took 57,211 LUTs and 81% of the logic cells and missed 80 MHz on
       every seed.
     - High
     - The range moves into a 4,096-word range table in EBR with one bit per rule, and each
       qualifier counter is a CCU2C chain that selects its own load value. One engine drops
       from 9,846 to 6,484 LUTs at 64 rules and gains 16 EBRs.
     - Out-of-context synthesis and place and route of one engine at 64 and 70 rules
       (``runs/ooc_rule_engine.md``), unit tests ``seq_limits``, ``qualifier_limits`` and
       ``reload_counting``, and the qualifier tests on the CCU2C chains.
   * - 38
     - A range write of 4095 on the edge where a lookup reads 4095 returns an undefined word
       for the four rules of that EBR, and a lookup one cycle before the last write reads
       the old bit. A rule enabled right after its last write would give that unit the new
       action on the old range.
     - High
     - The write waits a cycle when the next lookup reads its number, and the rule is
       enabled two cycles after the last write, from the first lookup that sees the whole
       column.
     - Unit test ``seq_race``, which fails with either half of the fix removed (planted
       faults ``enable_before_range`` and ``range_write_ignores_lookup``).
   * - 39
     - A load takes about 4,110 cycles (51.4 µs) instead of about 530. A host or scenario
       that waits the old time, or polls for only 20 µs, gives up or enables the rule
       before its columns are complete.
     - Medium
     - The interface description gives the load time and says to poll ``RULE_LOAD`` bit 31.
       The testbench polls for up to 200 µs, and the reference model lets a rule come back
       no earlier than 51.2 µs after its load.
     - Unit test ``rewrite`` and the quick top-level scenarios that load rules.
   * - 40
     - Rule 0 reloaded under 6,000 back-to-back ACKs at one per symbol time (50 M/s). The
       range column finishes at cycle 10,726, but match-table word 0x100, which every DLLP
       reads, needs two cycles in a row without a lookup and never gets them. The match
       column never finishes, and the rule stays disabled until the traffic stops.
     - Low
     - After 64 cycles in a row in which a column has words left and writes none, the
       engine holds its input ready low for two cycles at a unit boundary and the write
       goes into the gap. The gap is admitted and booked like an inserted unit of two
       symbol times, so the latency bound is unchanged. A load then ends within 294,932
       cycles (3.69 ms) under any traffic that leaves more than two symbol times of
       headroom, as the specification states.
     - Unit test ``load_bound`` at c6c46b0 (4,165 cycles under 12,000 ACKs at 50 M/s, two
       gaps), which fails on the engine of 35ab309 and with the gap removed (planted fault
       ``no_load_gap``).
   * - 41
     - With the partner engine's counters in one LUT RAM written once a cycle, a replay
       started by a NAK and a timer expiry together steps three counters in one cycle while
       a device NAK that retires packets steps two more. A direct write of each step would
       keep one and lose the rest, and a host read of a counter whose write is still due
       would return a stale count.
     - Medium
     - Each counter has a 5-bit pending count that takes its steps. A sweep writes one
       counter a cycle back as stored plus pending, and a read takes the sweep's slot and
       answers with that sum. Up to eight counters can step in a cycle and a pending count
       stays at or below 17.
     - Unit cases ``counters`` and ``counters_ready`` pass at 061b2d3: 572 reads and 12
       clears under traffic with up to three steps a cycle, each compared with a shadow of
       the steps, all fifteen counters forced to step in every cycle with no pending count
       above 17, and a counter stepped through 0xFFFFFFFF to 1. ``planted_lost_step``
       fails them as it must.
   * - 42
     - The generator's length draw was linear in the sequence number, so an aligned block
       of 128 packets took only 64 of the 126 lengths, packet n + 4 was often 8 words
       longer than packet n, and a window of 256 consecutive packets held some length 0
       times and another 8 times, for every seed.
     - Low
     - The draw is a keyed permutation of the low eight bits of the number followed by
       3 + floor(63 d / 128), so every length appears two or three times in any 256
       consecutive numbers. The length then repeats every 256 numbers, which the interface
       description states.
     - The length sweep of the partner unit suite passes at b78208e on ten seeds, in the
       reference model and in the generator RTL packet by packet, and fails on the draw of
       6ec8554 on all ten.
   * - 43
     - The forwarded clock's fixed 40-tap DELAYG, with the assumed 20% tap spread, leaves
       the clock lane's delay at 0.80 to 1.30 ns against the 0.76 to 1.24 ns that the
       transmit budget allows, so hold fails by 0.06 ns at the device's pins. No fixed
       setting closes it (38 taps leave 0.00 ns each side), and a new setting needed a new
       image.
     - Medium
     - The clock lane passes a DELAYF stepped to a per-port ``CLOCK_DELAY`` register, only
       while the lane is static, and each card is trimmed at its connector. A transmit
       reset ends only once the delay is in place.
     - ``tests/unit/shell`` (clock delay unit test with eight planted faults) and
       ``tests/unit/regbus`` (register decode) pass at a93abf2, and both images synthesize
       and pack with the DELAYF at 46c45c4. No card has been trimmed, and the inline image
       has not met every clock with the change (``runs/pnr_inline_clock_delay.md``).
   * - 44
     - Rule 0 reloaded while ACKs arrive in runs at line rate. The last range write is in
       cycle W, and the lookup made in cycle W already sees the new rule, while the
       specification and the interface description said that the rule returns from the
       first lookup after that write.
     - Low
     - The documents now say that the lookup made in the cycle of the last write is the
       first to see the new rule. The RTL was right and is unchanged.
     - Unit test ``seq_race`` at c6c46b0, which checks every ACK against the cycle of the
       last write, has a lookup in that cycle in 4 of 4 loads, and fails with the busy flag
       cleared a cycle late (planted fault ``enable_a_cycle_late``).
   * - 45
     - The host lowers ``REPLAY_TIMEOUT`` from 40 to 20 µs and ``GRACE`` from 2 to 1 µs after
       checker A's floor has popped, and sender A, with a 20 µs timer, replays two packets
       21.5 µs after sending them into an empty window. The checker had loaded its early
       and floor bounds as down-counters with T and G as they stood when each bound was set,
       so it reported ``EV_REPLAY_EARLY`` against a correct sender (and would miss an early
       sender after T was raised).
     - High
     - The bounds are kept as ages since the floor and start times and compared in every
       cycle with T, G and a registered T - G as they stand, in the window, the link hold
       and the floor of a lost port.
     - Scenarios ``checker_timeout_lowered_under_traffic`` and
       ``checker_timeout_raised_under_traffic``, and the checker unit tests
       ``timeout_lowered``, ``timeout_raised``, ``grace_raised``,
       ``timeout_lowered_link_hold`` and ``grace_lowered_link_hold``, fail at 5fd8b78 and
       pass at 8581a3b.
   * - 46
     - A 200 ns board reset with the PLLs locked, 26 µs into traffic. The checker
       synchronizes on sender A's first new packet p after the link returns, and A's timer
       then replays older packets 6 to 8 µs later. The packet p was taken as a new packet
       into an empty window, which restarted the early bound, so the replay was reported
       early. The same followed a ``CHECK_CONTROL`` clear or re-enable under traffic.
     - High
     - The packet a checker synchronizes on restarts its timer but not its early bound,
       because the checker cannot know that the sender's window was empty. The
       specification's Packets case 1 and its synchronization paragraph say so.
     - Scenarios ``checker_board_reset_older_replay``, ``checker_clear_then_older_replay``
       and ``checker_reenable_then_older_replay``, and the checker unit tests
       ``sync_after_reset``, ``sync_after_enable`` and ``sync_after_clear``, fail at 5fd8b78
       and pass at 8581a3b.
   * - 47
     - A ``SOFT_RESET`` of port B's transmit domain while a withheld ACK is due at the head
       of rule engine A's hold queue. The transmit reset reached the engine's release
       decision from a reset synchronizer's asynchronously asserted output, so the hold
       queue's pop, the FIFO read and the output register could split on one core edge and
       lose or repeat a unit. The crossing FIFOs' ready and valid and the clock delay's
       steps took other domains' resets the same way.
     - High
     - The transmit reset and hold reach core logic as a level through a two-flop
       synchronizer, the FIFOs see the other side's reset only through flip-flops (two
       since row 51), and the delay steps take a two-flop copy. A check of reset
       synchronizer outputs used as data runs on both synthesized netlists in CI and on
       every routed seed.
     - ``scripts/check_reset_uses.py`` lists 4,261 failing bits at 5fd8b78 and none at
       8581a3b in both images. Unit test ``tb_reset_tx`` (``tests/unit/resets``) fails any
       change of the transmitter's static flag between core edges, with 12 errors at
       5fd8b78, and passes at 8581a3b. The flow unit test plants a bad design for the check.
   * - 48
     - A ``SOFT_RESET`` of port A's receive domain under traffic, followed by ten reads of
       ``LINK_STATUS`` in one command. Bit 3 stayed clear in the reads inside the 82-cycle
       reset, because it showed only link control's own hold.
     - Low
     - Bit 3 of each port's ``LINK_STATUS`` shows that port's soft receive reset request
       (``SOFT_RESET`` bit 0 for port A, bit 1 for port B) as a core level, OR-ed with the
       hold.
     - Scenario ``soft_reset_rx_link_status`` and unit test ``tb_link_ctl`` fail at 5fd8b78
       and pass at 8581a3b.
   * - 49
     - ``REPLAY_TIMEOUT`` 20 µs, ``GRACE`` 2 µs. ACK 4 is tapped at 1 µs and ACK 9 at
       21.2 µs, the floor takes ACK 9 at 23.2 µs, the host writes ``GRACE`` 10 at 23.5 µs,
       and the sender's timer replays 5 to 9 at 24 µs. With G at 10 µs the floor should be
       4, so packet 5 starts a replay. The checker keeps floor 9 and reports
       ``EV_WINDOW_VIOLATION`` for packets 5 to 9.
     - Medium
     - A floor younger than G, which only a raise of G leaves, is not used until it is G
       old. The checker then has no ack floor (span W, no floor time), and the last ACK
       advance does not count as G old for the early bound. The floor kept at a link loss
       is judged by its own age the same way. This errs toward leniency, as a full grace
       FIFO does, because the grace FIFO no longer holds the advances older than the floor.
     - Checker unit tests ``grace_raised_floor``, ``grace_raised_link_floor`` and
       ``grace_raised_idle_start`` and scenario ``checker_grace_raised_under_traffic`` fail at
       f91db98 and pass at 683db01. ``grace_raised_floor_aged`` (a replay acknowledged more
       than the new G ago is still a violation) passes at both, and
       ``grace_raised_link_floor_old`` (a kept floor G old is used while the ack floor is
       young) passes at 683db01 and fails when the kept floor is judged by the ack floor's
       age. Reference model cases
       ``grace_raised_after_floor`` and ``grace_raised_after_floor_violations`` give the
       wrong verdict on the model of f91db98 and the right one at e31e539.
   * - 50
     - A reset of the SRAM or transmit domain asserts between core edges E0 and E1. The
       crossing FIFO's write port sees it only through its registered hold, so it is still
       ready at E1, takes a command or beat and then clears it. A hold queue release taken
       at E1 is lost instead of waiting.
     - Medium
     - The transmit framers and the SRAM controllers take the ``SOFT_RESET`` bits of their
       far domains, which start those resets a core cycle later, and take nothing from that
       edge. A transmit reset from a loss of PLL lock or the board reset cannot be seen
       earlier, and beats the framer takes then are lost with the FIFO.
     - Unit tests ``tb_reset_tx`` (no beat taken in a transmit reset, ready low and static
       high from the first core edge after the request) and ``tb_reset_mem`` (no command
       taken in a mem reset) fail with the request inputs tied low and pass at b0ab95f.
       The 17 scenarios ``soft_reset_tx_b_release_m13`` to ``_p03`` write ``SOFT_RESET``
       of tx_b so that the reset starts 13 core edges before to 3 after the edge that
       releases a held ACK. Up to edge 1 the ACK must wait and reach B once, and from
       edge 2, where it was released before the bit was set, it may be lost and must
       come back once from B's replay. At 187ba7e the ACK was lost at edges 1 and 2 of the
       old calibration, and from 0e08878 every edge passes except the two of row 52.
   * - 51
     - The registered hold of each crossing FIFO is one flip-flop that samples the other
       side's asynchronously asserted reset, and it alone drives ready and valid into
       logic that the reset does not clear.
     - Low
     - Each side takes the other side's reset and its own echo through two flip-flops, and
       ready and valid drop at the second edge that sees the other side's reset. The echo
       still ends after the other side's clear, because no FIFO's other clock is twice as
       slow. No MTBF was worked out.
     - The FIFO unit tests (``tests/unit/lane``, five depths and clock ratios, 62 resets
       each) check ready, valid and the data from the second edge, and the reset
       assertions allow two edges, at 5c1bbd3. ``scripts/check_reset_uses.py`` requires
       another clock's reset to pass two flip-flops of the user's clock before any logic
       and fails 4,438 pins behind 32 single hold flip-flops at 187ba7e. It passes both
       netlists from 18c9d9d, where it accepts a first stage that synthesis shares
       between the second stages of several FIFOs, and its flow tests plant one flip-flop.
   * - 52
     - A transmit reset of port B written at one phase of the transmit clock against the
       core edges (every eighth edge of the sweep in row 50) stops the data lanes one bit
       before the forwarded clock, so the device takes the last IDL (K28.3) as K28.4 and
       sees two or four code errors before its link drops.
     - Low
     - None. At that phase the data lanes stop one bit before the forwarded clock, and
       the cause in the transmit path has not been traced.
     - Scenarios ``soft_reset_tx_b_release_m06`` and ``_p02`` fail on the junk units and
       are listed in ``tests/known_misses.txt``.

Protocol models
===============

Rows 19 to 27 come from the two Murphi models of the ACK/NAK protocol with the checker,
which ``make model`` runs outside CI. Row 27 came from the pipeline model and the others
from the message model. The specification describes both models, their sizes and what they
leave out. All seven model variants pass with the fixes above at commit 98ce238, as
recorded in ``runs/model_replay.md``. Each counterexample is kept as a scenario in
``tests/cases/model_*.json`` with the checker's view of the wire and the events it must
give.
