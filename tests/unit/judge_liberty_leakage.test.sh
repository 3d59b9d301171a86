#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
: "${FLOW_HOME:?is not set}"
cases=tests/cases/judge
out=build/judge-tests2/liberty_leakage
rm -rf $out
mkdir -p $out

nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty() {
    for vt in RVT LVT SLVT; do
        printf '%s ' $nldm/asap7sc7p5t_AO_${vt}_$1_nldm_211120.lib.gz $nldm/asap7sc7p5t_INVBUF_${vt}_$1_nldm_220122.lib.gz \
            $nldm/asap7sc7p5t_OA_${vt}_$1_nldm_211120.lib.gz $nldm/asap7sc7p5t_SEQ_${vt}_$1_nldm_220123.lib \
            $nldm/asap7sc7p5t_SIMPLE_${vt}_$1_nldm_211120.lib.gz
    done
    printf '%s' $nldm/fakeram7_64x21.lib
}
typical=$(liberty TT)

# Runs the judge on the case with a typical Liberty list; its status is in status.
judge() {
    run=$1
    status=0
    JUDGE_NETLIST=$cases/case.v JUDGE_TOP=judge_case JUDGE_MODES="func $cases/case.sdc" \
        JUDGE_LIBERTY="slow {$(liberty SS)} typical {$2} fast {$(liberty FF)}" \
        JUDGE_SPEF="slow $cases/case.spef typical $cases/case.spef fast $cases/case.spef" \
        JUDGE_JOBS=2 JUDGE_OUT=$out/$run \
        sta -no_init -no_splash -exit scripts/judge/judge.tcl > $out/$run.log 2>&1 || status=$?
}

# HAND SUM
# Each master's leakage_power groups without a when attribute, in the unit that
# its library gives, summed over the standard cells of the netlist. A library
# that gives one such group per power pin has them added.
cat > $out/hand_sum.tcl <<'TCL'
lassign $argv netlist files edit_master edit_out
set scale {m 1e6 u 1e3 n 1.0 p 1e-3 f 1e-6}
set leakage {}
set source {}
foreach file $files {
    set in [open "|gzip -dcf $file"]
    set text [read $in]
    close $in
    if {![regexp {leakage_power_unit\s*:\s*"?\s*([0-9.eE+-]+)\s*([munpf]?)W\s*"?\s*;} $text -> number prefix]} {
        if {[regexp {\ycell\s*\(} $text]} {
            puts "FAIL: $file has cells and no leakage_power_unit"
            exit 1
        }
        continue
    }
    if {$prefix eq ""} {
        set unit [expr {$number * 1e9}]
    } else {
        set unit [expr {$number * [dict get $scale $prefix]}]
    }
    set depth 0
    set cell ""
    set group 0
    set kept {}
    set group_lines {}
    foreach line [split $text \n] {
        set opens [regexp -all {\{} $line]
        set closes [regexp -all {\}} $line]
        if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
            if {[dict exists $source $cell]} {
                puts "FAIL: $cell is in both [dict get $source $cell] and $file"
                exit 1
            }
            dict set source $cell $file
            dict set leakage $cell {}
        }
        if {$depth == 2 && $cell ne "" && [regexp {^\s*leakage_power\s*\(\s*\)\s*\{} $line]} {
            set group 1
            set value ""
            set when 0
            set group_lines {}
        }
        if {$group && $depth >= 3} {
            regexp {^\s*value\s*:\s*"?([0-9.eE+-]+)"?\s*;} $line -> value
            if {[regexp {^\s*when\s*:} $line]} {
                set when 1
            }
        }
        if {$group} {
            lappend group_lines $line
        } else {
            lappend kept $line
        }
        incr depth [expr {$opens - $closes}]
        if {$group && $depth == 2} {
            set group 0
            if {$value eq ""} {
                puts "FAIL: a leakage_power group of $cell in $file has no value"
                exit 1
            }
            if {!$when} {
                dict lappend leakage $cell [expr {$value * $unit}]
            }
            if {!($cell eq $edit_master && !$when)} {
                lappend kept {*}$group_lines
            }
        }
        if {$depth == 1} {
            set cell ""
        }
    }
    if {$edit_master ne "" && [dict exists $source $edit_master] && [dict get $source $edit_master] eq $file} {
        set fh [open $edit_out w]
        puts -nonewline $fh [join $kept \n]
        close $fh
        puts "edited $edit_out"
    }
}

set fh [open $netlist]
set text [read $fh]
close $fh
set sums {leakage_nw 0.0 leakage_slvt_nw 0.0 leakage_lvt_nw 0.0 leakage_rvt_nw 0.0 leakage_other_nw 0.0}
set cells 0
foreach {- master instance} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $text] {
    if {$master in {module input output inout wire}} {
        continue
    }
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
        continue
    }
    if {![dict exists $leakage $master]} {
        puts "FAIL: $master of $instance is in no typical Liberty"
        exit 1
    }
    set groups [dict get $leakage $master]
    if {$groups eq {}} {
        puts "FAIL: $master has no leakage_power group without when"
        exit 1
    }
    set value [tcl::mathop::+ {*}$groups]
    set figure leakage_other_nw
    if {[dict exists {SL 1 L 1 R 1} $flavour]} {
        set figure [dict get {SL leakage_slvt_nw L leakage_lvt_nw R leakage_rvt_nw} $flavour]
    }
    incr cells
    dict set sums leakage_nw [expr {[dict get $sums leakage_nw] + $value}]
    dict set sums $figure [expr {[dict get $sums $figure] + $value}]
}
if {$cells == 0} {
    puts "FAIL: $netlist has no standard cell"
    exit 1
}
dict for {figure value} $sums {
    puts [format "%s\t%.6f" $figure $value]
}
TCL

# A FIGURES TABLE THAT MATCHES THE HAND SUM
tclsh $out/hand_sum.tcl $cases/case.v "$typical" > $out/hand.tsv || { tail -1 $out/hand.tsv; exit 1; }
judge good "$typical"
if [ $status -ne 0 ]; then
    echo "FAIL: the judge exits $status on the case ($out/good.log)"
    exit 1
fi
figure() {
    awk -F '\t' -v f="$1" '$1 == f && $2 == "func" && $3 == "typical" && $5 == "nW" { print $4 }' $out/good/figures.tsv
}
for name in leakage_nw leakage_slvt_nw leakage_lvt_nw leakage_rvt_nw leakage_other_nw; do
    ours=$(awk -F '\t' -v f=$name '$1 == f { print $2 }' $out/hand.tsv)
    theirs=$(figure $name)
    if [ -z "$theirs" ] || ! awk -v a="$ours" -v b="$theirs" 'BEGIN { d = a - b; exit !(b ~ /^-?[0-9.]+$/ && d <= 0.001 && d >= -0.001) }'; then
        echo "FAIL: the judge's $name is '$theirs' nW, the typical Liberty sums to $ours nW"
        exit 1
    fi
    echo "$name $theirs nW, hand sum $ours nW"
done
opensta=$(figure leakage_opensta_nw)
case "$opensta" in
    ''|*[!0-9.]*) echo "FAIL: the figures table lists no numeric leakage_opensta_nw, it gives '$opensta'"; exit 1 ;;
esac
echo "leakage_opensta_nw $opensta nW, listed"

# A USED MASTER WITH NO STATE-INDEPENDENT GROUP
# The typical INVBUF SLVT library is replaced by a copy whose INVx1 (inv_a) keeps
# only its when groups.
master=INVx1_ASAP7_75t_SL
edited=$out/asap7sc7p5t_INVBUF_SLVT_TT_no_default.lib
tclsh $out/hand_sum.tcl $cases/case.v "$typical" $master $edited > $out/edit.log || { tail -1 $out/edit.log; exit 1; }
test -s $edited || { echo "FAIL: no edited copy of the INVBUF SLVT library was written"; exit 1; }
stripped=$(echo "$typical" | sed "s|$nldm/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz|$edited|")
if tclsh $out/hand_sum.tcl $cases/case.v "$stripped" > $out/stripped.tsv \
    || ! grep -q "FAIL: $master has no leakage_power group without when" $out/stripped.tsv; then
    echo "FAIL: the fault was not planted: the edited library still gives $master a group without when"
    exit 1
fi
if [ "$(gzip -dcf $edited | grep -c 'when')" -ne "$(gzip -dcf $nldm/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz | grep -c 'when')" ]; then
    echo "FAIL: the edited library lost when groups"
    exit 1
fi
judge stripped "$stripped"
if [ $status -eq 0 ] || [ -e $out/stripped/figures.tsv ]; then
    echo "FAIL: with $master lacking its state-independent group the judge exits $status and $(test -e $out/stripped/figures.tsv && echo writes || echo does not write) figures.tsv ($out/stripped.log)"
    exit 1
fi
echo "no state-independent group for $master: judge exits $status, $(grep -i "$master" $out/stripped.log | head -1)"

# A TYPICAL LIBERTY THAT CANNOT BE READ
printf 'library (broken) {\n  cell (INVx1_ASAP7_75t_SL) {\n' > $out/broken.lib
broken=$(echo "$typical" | sed "s|$nldm/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz|$out/broken.lib|")
judge broken "$broken"
if [ $status -eq 0 ] || [ -e $out/broken/figures.tsv ]; then
    echo "FAIL: with a truncated typical Liberty the judge exits $status ($out/broken.log)"
    exit 1
fi
echo "truncated typical Liberty: judge exits $status"
echo PASS
