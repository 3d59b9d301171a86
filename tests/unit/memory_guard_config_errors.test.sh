#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_case pipe
cfg=build/cases/pipe/anahuac.cfg
keyed="slow_setup_launch 16.7 slow_setup_capture 5.2 slow_hold_launch 0 slow_hold_capture 6.0 fast_setup_launch 0 fast_setup_capture 0 fast_hold_launch 4.3 fast_hold_capture 1.9"

# GOOD CONFIGURATIONS
# The eight keys of the specification's table, and a coupling spread equal to
# the noise spread, its largest allowed value.
config_with $cfg "$WORK/keyed.cfg" memory_guard_ps "{$keyed}"
config_with $cfg "$WORK/coupling_equal.cfg" setup_noise_ps 4 setup_coupling_ps 4
for good in keyed coupling_equal; do
    anahuac $good check -config "$WORK/$good.cfg" -out "$WORK/$good"
    [ "$RC" = 0 ] || fail "$good: check exits $RC, not 0: $(head -c 200 "$WORK/$good/error.txt" 2>/dev/null) ($WORK/$good.out)"
done

# BAD CONFIGURATIONS
config_with $cfg "$WORK/missing_key.cfg" memory_guard_ps "{${keyed% fast_hold_capture 1.9}}"
config_with $cfg "$WORK/unknown_key.cfg" memory_guard_ps "{$keyed typical_hold_launch 1}"
config_with $cfg "$WORK/negative.cfg" memory_guard_ps "{${keyed/fast_hold_launch 4.3/fast_hold_launch -1}}"
config_with $cfg "$WORK/not_number.cfg" memory_guard_ps "{${keyed/slow_setup_capture 5.2/slow_setup_capture five}}"
config_with $cfg "$WORK/single_negative.cfg" memory_guard_ps -1
config_with $cfg "$WORK/coupling_negative.cfg" setup_coupling_ps -1
config_with $cfg "$WORK/coupling_above.cfg" setup_noise_ps 4 setup_coupling_ps 4.5
config_with $cfg "$WORK/coupling_word.cfg" setup_coupling_ps three
grep -q 'fast_hold_launch -1' "$WORK/negative.cfg" || fail "configuration negative holds no negative key"
grep -q 'fast_hold_capture' "$WORK/missing_key.cfg" && fail "configuration missing_key still holds fast_hold_capture"

declare -A names=(
    [missing_key]=memory_guard_ps
    [unknown_key]=memory_guard_ps
    [negative]=memory_guard_ps
    [not_number]=memory_guard_ps
    [single_negative]=memory_guard_ps
    [coupling_negative]=setup_coupling_ps
    [coupling_above]=setup_coupling_ps
    [coupling_word]=setup_coupling_ps
)
for bad in missing_key unknown_key negative not_number single_negative coupling_negative coupling_above coupling_word; do
    anahuac $bad check -config "$WORK/$bad.cfg" -out "$WORK/$bad"
    [ "$RC" = 1 ] || fail "$bad: check exits $RC, not 1 ($WORK/$bad.out)"
    only_error_written "$WORK/$bad"
    grep -q -- "${names[$bad]}" "$WORK/$bad/error.txt" || fail "$bad: the error does not name ${names[$bad]}: $(head -c 200 "$WORK/$bad/error.txt")"
    note "$bad: $(head -c 160 "$WORK/$bad/error.txt")"
done

# A recovery refuses a bad guard before it writes anything.
anahuac recover_missing_key recover -config "$WORK/missing_key.cfg" -out "$WORK/recover_missing_key"
[ "$RC" = 1 ] || fail "recover with missing_key exits $RC, not 1 ($WORK/recover_missing_key.out)"
only_error_written "$WORK/recover_missing_key"
no_database "$WORK/recover_missing_key"
echo "passed"
