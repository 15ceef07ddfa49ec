=============
eco-signoff-1
=============

The release 1.2 configuration, ``signoff run signoff/margam_te_read_timeout.toml``, on the patched
copy at ``fa9af35`` (``make eco-sources`` and ``make eco-synth``), with no ECO layout, since run
eco-1 found that the read time-out does not fit the frozen release 1.1 layout. 22.5 minutes.

What the patched RTL passes
===========================

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 17 s
  PASS  bench        16 of 16 items passed, 699 s
  PASS  coverage     3 of 3 items passed, 700 s
          note: lines: 99.8% by the design's own bench alone, which is what binds at a release
          note: branches: 98.7% by the design's own bench alone, which is what binds at a release
  ERROR gatesim      12 of 13 items passed, 1294 s
          error final/build: files.def: there is no file build/eco/read_timeout/layout/final.def
  PASS  mutants      2 of 2 items passed, 1348 s
          note: all: 100.0% by the design's own bench alone, which is what binds at a release
          note: control: 100.0% by the design's own bench alone, which is what binds at a release
  PASS  size         2 of 2 items passed, 13 s
  figures: bench_hops_per_kcycle=499 bench_hop_latency_cycles=6 bench_start_latency_cycles=7 synth_cells=44305

The bench check ran the nine release 1.1 runs and timeout_unanswered, timeout_boundary and
timeout_all; coverage and mutants also ran the other nine time-out runs as an extra bench. The
workload and latency runs give release 1.1's 499, 6 and 7. Every run passed on the patched
synthesis netlist in the gate simulation; its run on the final netlist has no netlist to run.
No mutant survived.

What it cannot judge
====================

Every check that reads the ECO's final database failed at its first step, for want of the file:
equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir,
drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained and exceptions; the
goals die_area_um2, cells_added, cells_moved and nets_rerouted had no figure; and record has no
row for the configuration. The verdict was ``SIGNOFF FAIL``. Each of these now stands in
``signoff/pending`` with that reason, so the configuration's verdict is open, not passed. A check
of the pending rows alone (``--only`` with the layout checks, goals and record) marked each one
open.
