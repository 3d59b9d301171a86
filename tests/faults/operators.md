# Fault operators

A planted fault is one textual change to one line of the tool or of the block's constraints and flow settings. The operators below are the only changes that `draw.tcl` makes, and their list and order are fixed. A row of `faults.tsv` takes the operator that comes next in its kind's list after the rows already drawn, starting over at the end of the list. If that operator applies to no line that the table does not hold yet, the one after it is taken.

The line is then drawn at random among the lines where the operator applies. Each candidate is scored by the SHA-256 of the seed, the row's place in its kind, its file and its text, and the lowest score wins. A line's chance therefore depends on its own text, not on where it stands, so edits elsewhere leave the draw alone. The operator changes the first place in the line where it applies.

## Candidate lines

- A line is a candidate only if its trimmed text occurs once in its file and holds no tab, so that it can be found again by that text alone.
- Blank lines and comment lines are never candidates.
- Text inside double quotes, after a trailing comment, or in a braced pattern of `regexp`, `regsub`, `string match`, `lsearch`, `glob` or `switch` is never changed.
- In the tool, only lines inside a proc body are drawn, and the row names the proc.
- A change that leaves a Tcl or SDC file incomplete (`info complete` is false) is not drawn, because it would not build.

An expression line is a Tcl line that holds `if`, `elseif`, `while` or `expr` followed by a brace, bracket or variable, or that begins with `for {`. Operators marked "expression" apply only there.

## Tool (lib/anahuac/*.tcl)

| order | operator | applies to | change |
|---|---|---|---|
| 1 | `relational_boundary` | expression; the first of `<`, `<=`, `>`, `>=` with a space on both sides | `<` and `<=` are swapped, and so are `>` and `>=` |
| 2 | `relational_negation` | expression; the first of `==`, `!=`, `eq`, `ne` with a space on both sides | `==` and `!=` are swapped, and so are `eq` and `ne` |
| 3 | `logical_swap` | expression; the first `&&` or `\|\|` with a space on both sides | `&&` and `\|\|` are swapped |
| 4 | `min_max_swap` | expression; the first `min(` or `max(` not preceded by a letter, digit, `_` or `:` | `min` and `max` are swapped |
| 5 | `plus_minus_swap` | expression; the first `+` or `-` with a space on both sides | `+` and `-` are swapped |
| 6 | `constant_plus_one` | expression; the first decimal integer not touching a letter, digit, `_`, `.`, `$`, `:`, `%` or `-`, and without a leading zero | N becomes N+1 |
| 7 | `dropped_statement` | a whole command on one line: braces and brackets balance, it neither ends in `{` or a backslash nor follows a backslash, it does not begin with `}`, and its first word is none of `proc`, `namespace`, `package`, `variable`, `global`, `upvar`, `else`, `elseif` | the line is deleted |

## Constraints (the core's SDC files that sign-off reads)

| order | operator | applies to | change |
|---|---|---|---|
| 1 | `number_halved` | the first non-zero number (digits, with an optional decimal part) that begins the line or follows a space, `{`, `[`, `(` or `=`, and ends it or is followed by a space, `}`, `]` or `)` | N becomes N/2 |
| 2 | `number_doubled` | the same number | N becomes 2N |
| 3 | `dropped_line` | a whole command or setting on one line, by the rule of `dropped_statement`, where also `ifeq`, `ifneq`, `ifdef`, `ifndef`, `endif` and `define` lines are left out | the line is deleted |

A whole result of a whole number is written as a whole number. Any other result is written with `%g`, and gets `.0` if it has no decimal point.

## The table

`faults.tsv` has one row for each fault, with these columns:

| column | contents |
|---|---|
| `id` | `F` and a number, never reused |
| `file` | the file, from the checkout's root |
| `proc` | the enclosing proc, or `-` |
| `anchor` | the line's trimmed text, by which it is found again |
| `operator` | one of the operators above |
| `original` | the changed text with the words around it, as few as make it unique in the line (for a deleted line, the whole line) |
| `mutated` | the same text after the change (empty for a deleted line) |
| `check` | the commands that must fail, separated by `; ` |
| `status` | `open`, `caught`, `missed`, `equivalent: REASON` or `dropped: REASON` |

The line is found by its anchor in its file. If the anchor occurs more than once there, the proc decides. If it is no longer in the file, it is looked for in the other files of its kind, and a single match is taken as the moved line. A line that was rewritten is not followed by text. Its row gets the new anchor, original and mutated by hand, with the same operator at the same place, and until then the row fails as a missed fault.

`draw.tcl` only appends rows. A row leaves the table only if the fault does not build or the code that it changed has been deleted, and its status then says `dropped:` with the reason. A fault shown to be equivalent stays in the table as `equivalent:` with the argument, and another is drawn. Rows in either state are not planted.

## What counts as a catch

A fault is caught when one of its checks fails in the copy by its own verdict, where the same check passes in a clean copy of the same checkout. A check that cannot run, crashes or times out catches nothing, because that is no verdict on the fault.

| check | caught when | no catch |
|---|---|---|
| `tests/run.sh` | a unit test that passes in the clean copy fails with its own `FAIL:` line | a test that ends with no `FAIL:` line (a shell error, a missing case, a time-out), and every test that fails in the clean copy too |
| `scripts/freeze.sh BLOCK --check` | it exits 1 and reports that the inputs changed since the record | any other exit, or a record that does not match the clean copy |
| `signoff run CONFIG --early FILE` | an item of its report that passes in the clean copy fails | a missing report, `SIGNOFF ERROR`, and items that cannot run |

The unit tests run fail-fast. They are stopped at the first test that catches the fault, and only the tests that pass in the clean copy are run at all.

A unit test may catch a fault because the tool stopped on a Tcl error (a trace with `invoked from within` in the test's folder that the clean copy's folder lacks). The test's assertion still failed, so this counts as a catch, but the run line says `tool error`. Such a catch shows that the line is reached, not that its logic is checked, so the row's status should say so.

A constraint fault is drawn only from a file that a mode of the sign-off configuration reads, and its check is sign-off's early check, which fails only where the constraints break a limit, leave a path or port unconstrained, or carry an exception that it rejects. The freeze check fails on any edit of a frozen file, whatever the edit does, so its catch shows only that a file changed. It is the check of F4 and F5 alone, which lie in flow scripts that sign-off does not read.
