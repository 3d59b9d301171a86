# Planted faults

CI plants faults in copies of the tool and of the core's constraints and flow settings, and fails unless its checks catch each one. The faults are listed in `faults.tsv`, which is committed before it is ever run. The operators, the rules for drawing and finding a line, and what counts as a catch are given in `operators.md`.

## Drawing

`draw.tcl` draws lines where an operator applies and appends one row for each. It never changes a row that is already in the table. The table was drawn with seed 17, by these commands in turn:

    tclsh tests/faults/draw.tcl -seed 17 -count 3 -kind tool
    tclsh tests/faults/draw.tcl -seed 17 -count 2 -kind constraints
    tclsh tests/faults/draw.tcl -seed 17 -count 1 -kind tool
    tclsh tests/faults/draw.tcl -seed 17 -count 2 -kind constraints

Tool faults come from `lib/anahuac/*.tcl` and are checked by the unit tests. Constraint faults come from the core's SDC files that a mode of `signoff/core.toml` reads (func.sdc and debug.sdc, with periods.sdc and common.sdc, which they source). They are checked by sign-off's early check, `signoff run signoff/core.toml --early` on the core's synthesized netlist, which judges what the constraints say: their limits, what they leave unconstrained and their exceptions. Neither kind runs the stock flow again.

F4 and F5 lie in the core's flow scripts, which sign-off does not read, and name the freeze check (`scripts/freeze.sh core --check`). That check compares checksums and fails on any edit of a frozen file, whatever the edit does, so F4's catch shows only that the file changed. No row is drawn from such a file any more.

When a fault is shown to be equivalent, its status becomes `equivalent:` with the argument, and one more row of the same kind is drawn with the same seed. A later draw continues the operator order where the table left it.

## Running

    tests/faults/run.sh [-j FAULTS_AT_ONCE] [-t TEST_JOBS] [ID ...]

The script copies the checkout into `build/faults/clean` and runs every check there first. A check that fails in the clean copy can catch nothing. It then copies the checkout again for each fault (`build/faults/ID`), plants the fault by its anchor, and runs the row's checks in that copy. The copies get their own `build/` with the unit test cases copied in and links to the prebuilt files that a check names. Faults run side by side, three at a time by default. The unit tests run fail-fast, and only those that pass in the clean copy are run.

Each fault gives one line, `CAUGHT ID` or `MISSED ID` with the check that decided it, and the run ends with `N passed, N failed`. It exits non-zero if any fault is missed. Rows marked `dropped:` or `equivalent:` are printed as `SKIPPED` and not planted. Logs, the planted diff and each check's output are kept in `build/faults/logs/ID/`.

The early sign-off check reads the core's netlist, `build/faults/synth/results/asap7/core/base/1_2_yosys.v`. run.sh synthesizes it from the checkout with the core's flow settings (about two minutes) while the clean copy's other checks run, and keeps it while the core's sources, the flow's scripts and yosys are unchanged. A failed synthesis leaves the check failing in the clean copy, so the rows that name it are reported as missed. The freeze check needs `runs/core/frozen.sha256`, which is written when the core's start is recorded.

## Rows

| id | file | operator | status |
|---|---|---|---|
| F1 | lib/anahuac/candidates.tcl (`resize_target`) | `relational_boundary` | equivalent: no two masters of one class in the kit's Liberty have drive resistances exactly 2% apart |
| F2 | lib/anahuac/select.tcl (`electrical_limits`) | `relational_negation` | caught by `macro_pin_hold_removal` |
| F3 | lib/anahuac/select.tcl (`trial_classes`) | `logical_swap` | caught by `nearcrit_held_to` |
| F4 | blocks/core/flow/macro_place.tcl | `number_halved` | caught by the freeze check, by checksum only |
| F5 | blocks/core/flow/placement_image.tcl (`draw_placement`) | `number_doubled` | equivalent: the script only draws a picture for the run records |
| F6 | lib/anahuac/verify.tcl (`run`) | `min_max_swap` | caught by `scene_bands` |
| F7 | blocks/core/sdc/common.sdc | `dropped_line` (the `-max` output delay of core_halted) | caught by sign-off's `sdc` item `output_delay` in both modes |
| F8 | blocks/core/sdc/common.sdc | `number_halved` (early derate 0.95 to 0.475) | missed, listed in tests/pending: sign-off's `derate` item passes an early derate of 0.475 as it does 0.95 |

F6 replaces F1. F7 replaces F5, and F8 was drawn beside it because F4's catch counts only the checksum. The statuses are those of one run of `tests/faults/run.sh` over the whole table. A unit test that catches a tool fault is the first one to fail in that run, so another run may name another.
