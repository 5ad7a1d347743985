# Taller port strips and central block RAMs off the row ends

At release 1.0 (14969cb) three of the emulator's four seeds stayed in "Strict legalising
55146 cells" until they were stopped, and the inline seeds that missed ended in the rule
engines' table paths, whose block RAMs sat at the far ends of the rows. This run tried two
floorplan changes on the same netlists, synthesized from 5fd8b78 (the release RTL), with
`flow/pnr.sh`'s nextpnr command (static placer, router2, one thread per seed):

- the port strips from rows 9-50 to rows 1-54 (x 1-20 and x 106-125), which takes them from
  722 to 931 logic tiles and from 5,776 to 7,448 LUT sites each;
- every block RAM that the shell leaves free confined to columns 21 to 105 (106 in the
  inline image), only with the inline seeds.

## Cause

nextpnr's strict legaliser picks random sites around a cell's analytic position and gives up
on a site that breaks the tile's rules. A tile's eight flip-flops share one clock and one
reset, and each port strip holds 91 clock and reset pairs in about 8,000 cells, so a cell
whose pair has no tile left with room never finds a site and the loop does not end. The
strips grew from 7,599 to 7,993 cells between 720b0cb and 14969cb. The extra rows give the
pairs more tiles.

## Result

| image | floorplan | seed | legalised | core_clk | tx_a_clk | tx_b_clk | other clocks |
|---|---|---|---|---|---|---|---|
| emulator | release (rows 9-50) | 1 / 3 / 4 | no / no / no | - | - | - | - |
| emulator | rows 1-54 | 1 | yes | 87.0 | 132.4 | **122.6** | met |
| emulator | rows 1-54 | 3 | yes | 85.4 | **124.2** | 132.8 | met |
| emulator | rows 1-54 | 4 | yes | 87.0 | 127.5 | 144.4 | met |
| inline | release | 1 / 2 / 3 | yes | **72.0** / **79.6** / **75.6** | 138.0 / **114.7** / 133.7 | met | met |
| inline | rows 1-54, block RAMs in columns 21-105 | 1 | yes | 82.6 | **124.5** | 138.1 | met |
| inline | rows 1-54, block RAMs in columns 21-105 | 2 | yes | **73.4** | 137.9 | 137.8 | met |
| inline | rows 1-54, block RAMs in columns 21-105 | 3 | yes | 84.4 | 142.8 | 133.6 | met |

Figures are post-route MHz, a miss in bold. Every emulator seed legalised, in about four
minutes, and each run took 12 to 15 minutes in all. Inline seeds 1 and 3, which missed in
the column writer at release, now meet core_clk.

The misses that remain are elsewhere:

```
inline seed 2, core_clk 13.63 ns: u_rules_a.out_full -> (4 LUTs) -> u_slice_tx_b.out_beat, 80 endpoints above the period
emulator seed 1, tx_b_clk 8.16 ns: tx_b_rst -> u_framer_tx_b.u_fifo.rd_hold -> fill -> fetched_entry -> prefetch_entry[0]
inline seed 1, tx_a_clk 8.03 ns: u_framer_tx_a.start_kept -> (9 LUTs) -> u_framer_tx_a.unit
```

Both changes were kept. The rule engine's output stage and the transmit framer's two path
families are the next causes. Hold and the crossing check were not run on these seeds.
