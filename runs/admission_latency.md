# Admission backlog and latency

The rule engine admits a duplicate or a hold-queue release only while the backlog S plus the
unit's own length L stays under `ADMIT_LIMIT`. Every unit forwarded behind an insertion then
waits for S + L symbol times on top of its latency at no backlog. These runs compare the
backlog measure at 6f5e8f6 with the one at c8622f4 on the card in the top-level testbench.

## Cause

At 6f5e8f6 S was the fullest elastic buffer plus the transmit FIFO level, the engine's output
FIFO level and the copies queued, all but the first counted in beats. A packet whose last
beat is full needs one more column for END, and a skip marker of one beat leaves as COM and
its SKPs. At full load with 16-byte packets (two beats, three symbol times) S therefore read
about two thirds of the real backlog, and admissions continued long after the limit had
been reached. The engine's own count of what it had inserted shows the gap (probe at the
action stage, `admission_dup16_full_load` at 6f5e8f6):

| Time | Copy | L | Transmit FIFO (beats) | S | Owed to insertions |
|---|---|---|---|---|---|
| 40.341 µs | 1st | 3 | 0 | 3 | 0 |
| 40.454 µs | 3rd | 3 | 4 | 9 | 6 |
| 41.491 µs | 20th | 3 | 35 | 41 | 57 |
| 41.579 µs | 21st | 3 | 39 | 40 | 60 |

The other gaps were smaller. An admission reached the headroom register four cycles later,
so a second decision in between saw the backlog without it (six of 21 admissions in
`admission_dup16_full_load`). While a copy was sent the input stalled and the arriving
symbols waited in framer_rx, where no level shows them (up to 8 symbol times behind the
53-symbol copy of `review2_dup_every_packet`). The output register held one more beat. The
reset value 45 came from a nominal latency of 0.6 µs, not from a measurement.

## Fix

The engine now counts symbol times (a0a6964, c8622f4). The output FIFO keeps a count of the
extra columns it holds, and a 128-entry mirror in LUT RAM records the extra columns of every
beat written to framer_tx, read out as txq_level shows the beats leaving. A full last beat
counts one extra column and a marker two, the SKPs framer_tx sends once its level reaches 12
beats. The output register counts, and so do the symbols held in framer_rx during a stall,
estimated at five eighths of a column per stalled cycle and cleared once framer_rx has
nothing to offer. A duplicate or release is not admitted within four cycles of another
admission, and a release waits while a duplicate is being decided. The sum is registered in
two steps.

Some backlog is still outside S. framer_tx's prefetch and column registers hold up to three
beats while a backlog stands, and its own skip sets are not in the stream. The fullest lane
reads higher than the deskewed column count by the lane skew, which only makes admission
stricter. These parts are covered by the measured constant A and the margin M below.

## Result

Runs at 6f5e8f6 (before) and c8622f4 (after), the scenario `admission_dup16_full_load`
added to both. The framer_rx change 79ae34d between them left the latency at no backlog as
it was (585 ns in `traffic_full_rate` in both), and the runs at 08ae6b8 give the same
figures as at c8622f4. Latency is pin to pin, judged by `tests/unit/rules/latency_spans.py`: 1.5 µs
outside long-duplicate spans, 1.5 µs plus the long duplicate's length inside them.

| Scenario | Before, worst outside spans | Before, units over the bound | After, worst outside spans | After, units over the bound | Copies sent / refused after |
|---|---|---|---|---|---|
| review2_dup_every_packet | 505 ns | 0 (185 inside the span, max 1,605 ns, 184 over 1.5 µs) | 505 ns | 0 (185 inside, max 1,605 ns, bound 2,560 ns) | 1 / 98 |
| review2_dup_enabled_at_full_load | 1,345 ns | 0 | 1,245 ns | 0 | 1 / 116 |
| saturated_short_dup10 | 1,323 ns | 0 | 1,283 ns | 0 | 19 / 311 |
| dup512_idle | 505 ns | 0 | 505 ns | 0 | 1 / 0 (long) |
| admission_dup16_full_load | 1,765 ns | 526 of 547 | 1,285 ns | 0 | 14 / 463 |
| traffic_full_rate | 585 ns | 0 | 585 ns | 0 | none |

In `review2_dup_every_packet` the first packet's duplicate is admitted as a long duplicate
(S 6, L 53) in both versions, and every unit A to B after it lies in that span until the
traffic stops. The reference model passes all six runs after the fix: every unit arrives in
order and byte-exact, and every refused copy has its `EV_DUP_REFUSED`.

## Default limit

For every unit forwarded outside a long duplicate, latency less 20 ns times the S it met at
the action stage is at most A. After an admission S is at most the limit less one, and the S
that later units meet exceeds that by at most F. M covers one own skip set of framer_tx at a
standing backlog (COM and two SKPs).

```
limit <= (1500 ns - M - A - 20 ns x F) / 20 ns + 1
       = (1500 - 60 - 505 - 80) / 20 + 1 = 43.75, so 43
```

| Figure | Value | Source |
|---|---|---|
| A | 505 ns | 4,109 units that met S of 20 or more at c8622f4, the worst in `admission_dup16_full_load` |
| F | 4 | `saturated_short_dup10`, S 46 against a limit of 43 |
| M | 60 ns | three symbol times |
| bound at 43 | 1,485 ns | A + 20 ns x (42 + 4) + M |
| units below S 20 | at most 965 ns | 525 ns + 20 ns x 19 + M |

Every 20 ns added to the path costs one symbol time of the limit. The transmit column split of
6f5e8f6 raised A by 8 ns and took the derived limit from 44 to 43.

Commands, from a copy of the repository at the commit:

```
python3 tb/run_tests.py --only review2_dup_every_packet,review2_dup_enabled_at_full_load,saturated_short_dup10,dup512_idle,admission_dup16_full_load,traffic_full_rate --extra tests/unit/rules/backlog_probe.sv
python3 tests/unit/rules/latency_spans.py build/tb/run/<scenario> ...
python3 tests/unit/rules/admission_margin.py build/tb/run/<scenario> ...
```

`admission_margin.py` fails at 6f5e8f6 (A 905 ns, limit at most 23), and `latency_spans.py`
fails there on `admission_dup16_full_load`.

## Not checked

The quick set passes 41 of 52 after the fix against 40 before. The 11 failures are the
same in both: ten checker results, and `review2_dup_every_packet`, whose runner check takes
1.5 µs for every unit and does not exempt the long-duplicate span. Markers count as two SKPs,
so below a transmit level of 12 beats a set of up to five SKPs is undercounted by three
symbol times (a DLLP at 645 ns with S 6 in `saturated_short_dup10`). No run had lane skew of
more than a third of a symbol time, which would raise S by the skew. The out-of-context
timing is in `ooc_rule_engine.md`.
