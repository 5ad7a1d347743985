# Replay protocol model runs

The ACK/NAK replay protocol and the replay checker were model-checked with rumur 2025.02.02
before the checker RTL was written. Two Murphi models are in model/, both at a 3-bit
sequence number with a window of 4, where packets 4 apart share a shadow slot and a replay
can collide with the next new packet.

- `replay_messages.m` holds a sender with its retry buffer and replay timer, a receiver, the
  card's faults between them (drop, duplicate, corrupt sequence number, corrupt CRC, withhold
  with the queue-behind and merge rule, bad CRC on the sender's link) and the checker's state.
  Time advances in ticks: replay timer 3 ticks, grace 1 tick, a DLLP reaches the sender
  within the grace time. A correct sender must never draw a sender-fault event, and each of
  four sender bugs must be flagged whenever the checker can see it.
- `replay_pipeline.m` is the checker's update pipeline cycle by cycle (window registers,
  slot table in EBR with a registered read, beat FIFO, SRAM command queue with latency, SRAM
  contents with check bytes) against the message model's checker applied atomically at each
  packet's first beat.

Command: `make -C model model` (rumur `--threads 4 --deadlock-detection stuck`, C compiled
with `gcc -O2 -mcx16`), limit 300 s per variant. The table is the rerun after the idle-window
fix described below.

## Results

| variant | what it checks | states | time | result |
|---|---|---|---|---|
| messages | correct sender, any interleaving, one fault in flight | 8,573,828 | 277 s | no error |
| bug1 | wrong replay data flagged as EV_REPLAY_MISMATCH | 862,005 | 30 s | flagged, no error |
| bug2 | skipped number flagged as EV_WINDOW_VIOLATION unless armed | 3,081,804 | 99 s | flagged, no error |
| bug3 | window overrun flagged when the checker's window is full | 1,175,348 | 30 s | flagged, no error |
| bug4 | no replay after timeout flagged as EV_REPLAY_MISSING by G+1 ticks | 179,954 | 6 s | flagged, no error |
| progress | from every state every packet can still be acknowledged (fault-free) | 304,876 | 37 s | no error |
| pipeline | slot table, staged writes, SRAM order, beat FIFO overrun against the message model | 28,188,608 | 247 s | no error |
| messages, two faults (run by hand, 3 threads, before the idle-window fix) | as messages | 81,411,520 | 3,476 s | no error |

Lines from the reports:

```
messages: exit 0, 8573828 states, 277 s
	No error found.
bug4: 	cover "sender bug flagged" hit 71394 times
messages, two faults: 81411520 states, 280825036 rules fired in 3476s.
```

## Counterexamples and fixes

Eight counterexamples came from the message model, all false events against a correct sender,
and one from a pipeline variant with speculative shadow writes. Each changed the algorithm
that the checker RTL implements. The first model with three faults in flight and no fault
budget ran past ten minutes (20.9 million states at 439 s), so the model was cut to one fault
in flight for `make model` and two faults for one long run.

| # | failing case | fix |
|---|---|---|
| 1 | A timer replay's first packet reached the card with a bad CRC; no replay was seen and EV_REPLAY_MISSING followed | a receive error restarts the missing deadline |
| 2 | The pending-NAK flag was cleared when the checker's window was empty while the sender still held a packet seen only with a bad CRC; the duplicated NAK's second replay was reported early | NAK credits are cleared only by replay starts |
| 3 | New packet 1 was sent before ACK 0 reached the sender and was taken as a timer restart, so the sender's timer replay was reported early | see 8 |
| 4 | A legal timer replay began with a bad-CRC packet and the next one looked like a late start | no early check and no credit for the first good packet after a receive error |
| 5 | A corrupt-sequence rule turned a replay of 0 into the 1 that the receiver expected while the real 1 arrived bad; receiver and sender moved on, the checker could not | documented limitation, excluded from the model |
| 6 | A timer replay and one replay per duplicated NAK, with a replayed packet seen as new | a NAK credit counter, not a flag; a start that the timer explains uses no credit |
| 7 | A start right after a receive error used the credit meant for the next NAK replay | as 4 |
| 8 | A replayed packet that the checker had never seen looked like a new packet into an empty window and restarted the early bound | new packets restart only the missing deadline |
| P1 | With speculative shadow writes a bad packet whose header looked like a forward jump overwrote slot 0 while packet 0 was still in its grace time; the replay of 0 read packet 4's word | shadow writes wait for the packet's good end, SRAM commands go in packet order |

The fix for 8 first went too far: new packets never restarted the early bound, so the
reference model showed that review 5's sender with a 7 us timer drew no EV_REPLAY_EARLY after
an idle window. A new packet into an empty window now restarts the early bound unless a receive
error since the last forward jump leaves doubt (the packet may be a replayed original the
checker never saw) or the ACK that emptied the window is younger than the grace time. The
message model was run again with this rule and passes.

Before and after, message model with one fault in flight:

| | first run | final |
|---|---|---|
| false events against a correct sender | 8 distinct traces | none in 8,573,828 states |
| largest run in make model | over 600 s, not finished | 277 s (messages, close to the limit) |

The checks were seen to fail on a bad model: with the first fix taken out again (a receive
error no longer restarts the missing deadline), the messages variant stops after 4,848 states
with "correct sender drew a checker event".

Each counterexample is a scenario in tests/cases/model_*.json with the checker's view of the
wire events and the events the algorithm must give.

## What the models leave out

The message model runs with at most one fault in flight in `make model` and two in the long
run, and the bug variants run without card faults. It leaves out a corrupt-sequence rule that
forges the receiver's next packet, a DLLP corrupted between the card and the sender, the
two-lap alias of a slot tag, and a delay from the sender to the card (the rules take the
grace margin on both sides). The pipeline model has no timers or NAK credits, lets the grace
time cover only the last acknowledged number, and uses two-beat packets. Progress is proved
only fault-free, because rumur's liveness proof took hours with one fault.
