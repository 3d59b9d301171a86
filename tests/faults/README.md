# Planted faults

CI plants faults in copies of the tool and of the core's constraints and flow settings, and fails unless its checks catch each one. The faults are listed in `faults.tsv`, which is committed before it is ever run. The operators, the rules for drawing and finding a line, and what counts as a catch are given in `operators.md`.

## Drawing

`draw.tcl` draws lines where an operator applies and appends one row for each. It never changes a row that is already in the table. The table was drawn with seed 17:

    tclsh tests/faults/draw.tcl -seed 17 -count 3 -kind tool
    tclsh tests/faults/draw.tcl -seed 17 -count 2 -kind constraints

Tool faults come from `lib/anahuac/*.tcl` and are checked by the unit tests. Constraint and settings faults come from `blocks/core/sdc/*.sdc` and `blocks/core/flow/*`. They are checked by `scripts/freeze.sh core --check`, and also by `signoff run signoff/core_small.toml --early` on the reduced core's synthesized netlist where one of sign-off's modes reads the file. Neither kind runs the stock flow again.

When a fault is shown to be equivalent, its status becomes `equivalent:` with the argument, and one more row of the same kind is drawn with the same seed. A later draw continues the operator order where the table left it.

## Running

    tests/faults/run.sh [-j FAULTS_AT_ONCE] [-t TEST_JOBS] [ID ...]

The script copies the checkout into `build/faults/clean` and runs every check there first. A check that fails in the clean copy can catch nothing. It then copies the checkout again for each fault (`build/faults/ID`), plants the fault by its anchor, and runs the row's checks in that copy. The copies get their own `build/` with the unit test cases copied in and links to the prebuilt files that a check names. Faults run side by side, three at a time by default. The unit tests run fail-fast, and only those that pass in the clean copy are run.

Each fault gives one line, `CAUGHT ID` or `MISSED ID` with the check that decided it, and the run ends with `N passed, N failed`. It exits non-zero if any fault is missed. Rows marked `dropped:` or `equivalent:` are printed as `SKIPPED` and not planted. Logs, the planted diff and each check's output are kept in `build/faults/logs/ID/`.

The early sign-off check needs `build/flow/core_small/results/asap7/core_small/base/1_2_yosys.v`, so it can only start once the reduced core has been synthesized. The freeze check needs `runs/core/frozen.sha256`, which is written when the core's start is recorded. Until both exist, these checks fail in the clean copy and the constraint rows are reported as missed.

## Rows

| id | file | operator | status |
|---|---|---|---|
| F1 | lib/anahuac/candidates.tcl (`resize_target`) | `relational_boundary` | equivalent: no two masters of one class in the kit's Liberty have drive resistances exactly 2% apart |
| F2 | lib/anahuac/select.tcl (`electrical_limits`) | `relational_negation` | caught by `selection_electrical` |
| F3 | lib/anahuac/select.tcl (`trial_classes`) | `logical_swap` | caught by `selection_costs` |
| F4 | blocks/core/flow/macro_place.tcl | `number_halved` | caught by the freeze check |
| F5 | blocks/core/flow/placement_image.tcl (`draw_placement`) | `number_doubled` | caught by the freeze check |
| F6 | lib/anahuac/verify.tcl (`run`) | `min_max_swap` | caught by `scene_bands` |

F6 replaces F1 and was drawn with `tclsh tests/faults/draw.tcl -seed 17 -count 1 -kind tool`. The statuses are those of one run of `tests/faults/run.sh -j 1 -t 1` over the whole table.
