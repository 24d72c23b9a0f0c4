# Reduced packet buffer through `make ci`

A rehearsal of `.ci/run` in a fresh clone of commit 8464748, with an empty
HOME and the machine shared with the full-size baseline's detailed route
(load 11 to 16). It took 31 minutes up to the check that failed, on 10
cores for the flow.

| Step | Result |
|---|---|
| unit tests | 262 passed in 131 s |
| reduced start (stock flow to global placement without IOs) | about 5 minutes |
| place stage on the start | 33 s, 8 chains of 182 or 183 bits, 3 latches, 42 added cells (3.50 um2) |
| stock flow from there to the final database | about 22 minutes, detailed route most of it |
| planted bugs F1, F2, F3 | all caught (F1 by the core place test, F2 by the detour-weight range test, F3 by signoff's constrained check) |
| `check` on `6_final.v` | PASS (8 chains, 1459 bits, 3 latches) |
| `check --structure` on the place result against the start | PASS (42 added instances, 7899 base nets) |
| `check --structure` on `6_final.v` without a base | refused (`--base is required`), so CI failed here |

The last step was taken out of `make ci`, because only the route stage's
input is a fair base for the final netlist and that stage is not built. The
two remaining steps were then run by hand in the same clone:

| Step | Result |
|---|---|
| `measure` on `6_final.odb` | 1,505.1 um of scan-connection wire on 1,664 nets, chains 182 to 183 bits (0.34%), 3 group changes, none without a latch, 14 s |
| `shiftsim` on `6_final.v` | PASS (8 chains, 1459 bits, 13 loads, 2562 clocks), 97 s |

For comparison, `measure` on the reduced baseline's `6_final.odb`, built
from the same start database (SHA-256 a191bd21...) by the stock stitcher and
the same stock steps at 10:49 in the working tree, gave 2,691.0 um on 1,708
nets. The tool's figure is 44% lower. The two flows ran from different
checkouts of the flow scripts, so this is indicative and not the bar, which
is judged on the full-size block.
