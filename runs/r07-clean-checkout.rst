r07: make signoff from a clean checkout (stopped in detailed route)
===================================================================

A clone of 36d4407 in ``/var/cache/niu-clean`` with an empty ``build/``
(link to ``/var/cache/niu-clean-build``) ran ``make signoff NUM_CORES=8``
from 06:25 UTC. It was stopped at 08:38, 45 minutes into detailed route
and still in its first pass, to give the machine's cores to r06's ECO run;
at the rate it had reached beside that run, the ECO, the final stage and
the sign-off run could not have ended before this session had to land. The
global-route database and the stage records stay in the build folder, so
that a later ``make signoff`` in that checkout, brought up to date, redoes
only the stages whose inputs changed (``scripts/stage_inputs.py``).

Each stage's own report (``build/flow/reports``, logs):

- Synthesis 2 minutes 44 s; the floorplan, taps and grid 3.2 minutes;
  placement 17.3 minutes (global placement 13.3); utilization 52.3%.
- Clock trees (20.3 minutes): figures equal to r06's at every line of the
  tree report: skew 71.7 ps on fclk and 58.0 ps on aclk at SS, insertion
  up to 316.6 ps, shift-mode spread 10.4 ps at SS, 260 clock gates and 1,538
  copies, 16 macro clock pins taken off the tree, 40 trunk delay cells.
- Shift-mode hold after the tree (``flow/cts_shift_hold.tcl``, the version
  that times the gated registers with SE held at 0, which r06's run did not
  have yet): hold from -129.1 to -2.2 ps at SS and from -75.2 to -2.9 ps at
  FF, 1,646 cells added (369 in r06).
- Global route (36.1 minutes), no overflow; setup +0.2 ps at SS, hold
  +5.0 ps at FF (r06: +1.5 and +5.0); skew 62.3 ps on fclk and 73.1 ps on
  aclk at SS, insertion up to 344.6 ps; shift-mode spread 27.8 ps at SS and
  40.8 ps at FF; hold buffers 6.29% of standard-cell area (r06: 5.21%);
  injection macros' read clocks 29.7 to 74.8 ps ahead of their registers,
  as in r06, for the ECO stage; 5 slew misses.
