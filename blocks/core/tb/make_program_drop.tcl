#!/usr/bin/env tclsh

# REGISTERS
set registers {}
foreach {name number} {zero 0 ra 1 sp 2 gp 3 tp 4 t0 5 t1 6 t2 7 s0 8 s1 9 a0 10 a1 11 a2 12 a3 13 a4 14 a5 15} {
    dict set registers $name $number
}

proc register {name} {
    global registers
    if {[dict exists $registers $name]} { return [dict get $registers $name] }
    if {[regexp {^x([0-9]+)$} $name -> number] && $number < 16} { return $number }
    error "unknown register $name"
}

proc mask {value bits} { expr {$value & ((1 << $bits) - 1)} }

proc fits {value bits} {
    if {$value < -(1 << ($bits - 1)) || $value >= (1 << ($bits - 1))} {
        error "immediate $value does not fit in $bits bits"
    }
}

# ENCODERS
proc r_type {funct7 rs2 rs1 funct3 rd opcode} {
    expr {($funct7 << 25) | ($rs2 << 20) | ($rs1 << 15) | ($funct3 << 12) | ($rd << 7) | $opcode}
}

proc i_type {immediate rs1 funct3 rd opcode} {
    fits $immediate 12
    expr {([mask $immediate 12] << 20) | ($rs1 << 15) | ($funct3 << 12) | ($rd << 7) | $opcode}
}

proc s_type {immediate rs2 rs1 funct3 opcode} {
    fits $immediate 12
    set immediate [mask $immediate 12]
    expr {(($immediate >> 5) << 25) | ($rs2 << 20) | ($rs1 << 15) | ($funct3 << 12)
          | (($immediate & 31) << 7) | $opcode}
}

proc b_type {offset rs2 rs1 funct3} {
    fits $offset 13
    set o [mask $offset 13]
    expr {((($o >> 12) & 1) << 31) | ((($o >> 5) & 63) << 25) | ($rs2 << 20) | ($rs1 << 15)
          | ($funct3 << 12) | ((($o >> 1) & 15) << 8) | ((($o >> 11) & 1) << 7) | 0x63}
}

proc j_type {offset rd} {
    fits $offset 21
    set o [mask $offset 21]
    expr {((($o >> 20) & 1) << 31) | ((($o >> 1) & 1023) << 21) | ((($o >> 11) & 1) << 20)
          | ((($o >> 12) & 255) << 12) | ($rd << 7) | 0x6F}
}

# ASSEMBLER
# Two passes over the same source: the first places labels, the second
# encodes with every label known.
set alu_r {add {0 0} sub {32 0} sll {0 1} slt {0 2} sltu {0 3} xor {0 4} srl {0 5} sra {32 5} or {0 6} and {0 7}
           mul {1 0} mulh {1 1} mulhsu {1 2} mulhu {1 3} div {1 4} divu {1 5} rem {1 6} remu {1 7}}
set alu_i {addi 0 slti 2 sltiu 3 xori 4 ori 6 andi 7}
set shifts {slli {0 1} srli {0 5} srai {32 5}}
set loads {lb 0 lh 1 lw 2 lbu 4 lhu 5}
set stores {sb 0 sh 1 sw 2}
set branches {beq 0 bne 1 blt 4 bge 5 bltu 6 bgeu 7}
set csrs {mtvec 0x305 mscratch 0x340 mepc 0x341 mcause 0x342 mcycle 0xB00 minstret 0xB02}

# A label not yet placed reads as the current address in the first pass, so
# that a forward branch far from address 0 still fits its offset.
proc value {text} {
    global labels pass here
    if {[string is integer -strict $text]} { return [expr {$text}] }
    if {[dict exists $labels $text]} { return [dict get $labels $text] }
    if {$pass == 1} { return $here }
    error "unknown label $text"
}

proc memory_operand {text} {
    if {![regexp {^(-?[0-9a-fx]*)\((\w+)\)$} $text -> offset base]} { error "bad operand $text" }
    if {$offset eq ""} { set offset 0 }
    list [expr {$offset}] [register $base]
}

proc upper_lower {value} {
    set value [mask $value 32]
    set lower [expr {$value & 0xFFF}]
    if {$lower >= 2048} { set lower [expr {$lower - 4096}] }
    list [mask [expr {($value - $lower) >> 12}] 20] $lower
}

proc emit {word} {
    global here image
    dict set image $here [mask $word 32]
    incr here 4
}

proc encode {mnemonic operands} {
    global alu_r alu_i shifts loads stores branches csrs here
    set o [split [string map {" " ""} $operands] ,]
    lassign $o a b c

    if {[dict exists $alu_r $mnemonic]} {
        lassign [dict get $alu_r $mnemonic] funct7 funct3
        return [emit [r_type $funct7 [register $c] [register $b] $funct3 [register $a] 0x33]]
    }
    if {[dict exists $alu_i $mnemonic]} {
        return [emit [i_type [value $c] [register $b] [dict get $alu_i $mnemonic] [register $a] 0x13]]
    }
    if {[dict exists $shifts $mnemonic]} {
        lassign [dict get $shifts $mnemonic] funct7 funct3
        return [emit [r_type $funct7 [value $c] [register $b] $funct3 [register $a] 0x13]]
    }
    if {[dict exists $loads $mnemonic]} {
        lassign [memory_operand $b] offset base
        return [emit [i_type $offset $base [dict get $loads $mnemonic] [register $a] 0x03]]
    }
    if {[dict exists $stores $mnemonic]} {
        lassign [memory_operand $b] offset base
        return [emit [s_type $offset [register $a] $base [dict get $stores $mnemonic] 0x23]]
    }
    if {[dict exists $branches $mnemonic]} {
        set offset [expr {[value $c] - $here}]
        return [emit [b_type $offset [register $b] [register $a] [dict get $branches $mnemonic]]]
    }

    switch -- $mnemonic {
        lui    { emit [expr {([mask [value $b] 20] << 12) | ([register $a] << 7) | 0x37}] }
        jal    { emit [j_type [expr {[value $b] - $here}] [register $a]] }
        jalr   { lassign [memory_operand $b] offset base; emit [i_type $offset $base 0 [register $a] 0x67] }
        j      { emit [j_type [expr {[value $a] - $here}] 0] }
        call   { emit [j_type [expr {[value $a] - $here}] 1] }
        ret    { emit [i_type 0 1 0 0 0x67] }
        nop    { emit [i_type 0 0 0 0 0x13] }
        mv     { emit [i_type 0 [register $b] 0 [register $a] 0x13] }
        li - la {
            lassign [upper_lower [value $b]] upper lower
            emit [expr {($upper << 12) | ([register $a] << 7) | 0x37}]
            emit [i_type $lower [register $a] 0 [register $a] 0x13]
        }
        csrr   { emit [i_type 0 0 2 [register $a] 0x73 ] ; fix_csr [dict get $csrs $b] }
        csrw   { emit [i_type 0 [register $b] 1 0 0x73] ; fix_csr [dict get $csrs $a] }
        mret   { emit 0x30200073 }
        ebreak { emit 0x00100073 }
        word   { emit [value $a] }
        default { error "unknown mnemonic $mnemonic" }
    }
}

# The CSR number sits where an I-type immediate goes, above the 12-bit signed range.
proc fix_csr {number} {
    global here image
    set address [expr {$here - 4}]
    dict set image $address [expr {([dict get $image $address] & 0xFFFFF) | ($number << 20)}]
}

proc assemble {source} {
    global here image labels pass
    foreach pass {1 2} {
        set here 0
        set image {}
        foreach line [split $source \n] {
            set line [string trim [regsub {;.*} $line ""]]
            if {$line eq ""} continue
            if {[regexp {^\.org\s+(\S+)$} $line -> address]} { set here [expr {$address}]; continue }
            if {[regexp {^(\w+):$} $line -> label]} {
                if {$pass == 1} {
                    if {[dict exists $labels $label]} { error "label $label defined twice" }
                    dict set labels $label $here
                }
                continue
            }
            regexp {^(\S+)\s*(.*)$} $line -> mnemonic operands
            if {[catch {encode $mnemonic $operands} message]} { error "$line: $message" }
        }
    }
    return $image
}

# MEMORY MAP
set labels [dict create \
    INPUT 0x1000 OPERANDS 0x1080 WORK 0x1100 RESULTS 0x1200 \
    LINE_A 0x29600 LINE_B 0x19A00 LINE_C 0x56A00 LINE_D 0x30E00 LINE_E 0x4F200 \
    ERROR_LINE 0x7FF00 ERROR_ADDRESS 0x80000000 IO 0x40000000 BRANCH_RESULTS 0x1340]

set input {17 -4 1000 3 -99999 42 0 7 123456 -5 65535 2 -1 88 19 -700}
set operand_pairs {
    7 3   -7 3   0x80000000 -1   12345 0   -1 -1   0x7FFFFFFF 0x10000
}

# PROGRAM
# a2 marks a fault that the program expects, a3 counts traps, a4 and a5
# belong to the trap handler.
set source {
.org 0x000
reset:
    li a3, 0
    j main

.org 0x040
handler:
    csrr a5, mcause
    lui a4, 0x40000
    sw a5, 0x20(a4)
    addi a3, a3, 1
    beq a2, zero, restart
    csrr a5, mepc
    addi a5, a5, 4
    csrw mepc, a5
    li a2, 0
    mret
restart:
    j main

.org 0x410
main:
    la t0, handler
    csrw mtvec, t0
    li a2, 0

    ; COPY
    li s0, INPUT
    li s1, WORK
    li t2, 16
copy:
    lw t0, 0(s0)
    sw t0, 0(s1)
    addi s0, s0, 4
    addi s1, s1, 4
    addi t2, t2, -1
    bne t2, zero, copy

    ; INSERTION SORT
    li s0, WORK
    li t2, 1
outer:
    slli t0, t2, 2
    add t0, t0, s0
    lw a0, 0(t0)
    mv t1, t2
inner:
    beq t1, zero, place
    slli t0, t1, 2
    add t0, t0, s0
    lw a1, -4(t0)
    bge a0, a1, place
    sw a1, 0(t0)
    addi t1, t1, -1
    j inner
place:
    slli t0, t1, 2
    add t0, t0, s0
    sw a0, 0(t0)
    addi t2, t2, 1
    li t0, 16
    blt t2, t0, outer

    ; CHECKSUM
    li t2, 0
    li a0, 0
sum:
    slli t0, t2, 2
    add t0, t0, s0
    lw a1, 0(t0)
    addi t1, t2, 1
    mul a1, a1, t1
    add a0, a0, a1
    addi t2, t2, 1
    li t0, 16
    blt t2, t0, sum
    li s1, RESULTS
    sw a0, 0(s1)

    ; MULTIPLY AND DIVIDE
    li s0, OPERANDS
    addi s1, s1, 0x40
    li t2, 6
muldiv:
    lw a0, 0(s0)
    lw a1, 4(s0)
    mul t0, a0, a1
    sw t0, 0(s1)
    mulh t0, a0, a1
    sw t0, 4(s1)
    mulhsu t0, a0, a1
    sw t0, 8(s1)
    mulhu t0, a0, a1
    sw t0, 12(s1)
    div t0, a0, a1
    sw t0, 16(s1)
    divu t0, a0, a1
    sw t0, 20(s1)
    rem t0, a0, a1
    sw t0, 24(s1)
    remu t0, a0, a1
    sw t0, 28(s1)
    addi s0, s0, 8
    addi s1, s1, 32
    addi t2, t2, -1
    bne t2, zero, muldiv

    ; BYTES AND HALVES
    li s1, 0x1300
    li t0, 0x87654321
    sw t0, 0(s1)
    li t1, 0xA5
    sb t1, 1(s1)
    li t1, 0xBEEF
    sh t1, 2(s1)
    lb a0, 1(s1)
    sw a0, 4(s1)
    lbu a0, 1(s1)
    sw a0, 8(s1)
    lh a0, 2(s1)
    sw a0, 12(s1)
    lhu a0, 2(s1)
    sw a0, 16(s1)
    lw a0, 0(s1)
    sw a0, 20(s1)

    ; DATA LINE REFILL
    ; Lines A to E share one set of four ways. A is used again before E
    ; arrives, so E evicts C, and C then refills over the tag of B. Both
    ; reads between marks 2 and 3 must hit.
    li s0, IO
    li t0, 1
    sw t0, 0x10(s0)
    li t1, LINE_A
    lw a0, 0(t1)
    li t1, LINE_B
    lw a0, 0(t1)
    li t1, LINE_C
    lw a0, 0(t1)
    li t1, LINE_D
    lw a0, 0(t1)
    li t1, LINE_A
    lw a0, 4(t1)
    li t1, LINE_E
    lw a0, 0(t1)
    li t1, LINE_C
    lw a0, 4(t1)
    li t0, 2
    sw t0, 0x10(s0)
    lw a0, 8(t1)
    li t1, LINE_A
    lw a1, 8(t1)
    li t0, 3
    sw t0, 0x10(s0)
    sw a0, 24(s1)
    sw a1, 28(s1)
    li t0, 0x5A5A
    sw t0, 12(t1)
    lw a0, 12(t1)
    sw a0, 32(s1)

    ; UNCACHED READ AND FAULTS
    lw a0, 0(s0)
    sw a0, 36(s1)
    li a2, 1
    word 0
    li a2, 1
    li t1, ERROR_ADDRESS
    lw a0, 0(t1)
    li a2, 1
    li t1, ERROR_LINE
    lw a0, 0(t1)
    li a2, 1
    lw a0, 4(t1)

    ; INSTRUCTION LINE REFILL
    ; F1 and F2 share set 0, so with one way F1 refills over the tag of F2.
    ; The call between marks 5 and 6 must hit.
    li t0, 4
    sw t0, 0x10(s0)
    nop
    nop
    call function_2
    mv s1, a0
    call function_1
    li t0, 5
    sw t0, 0x10(s0)
    nop
    nop
    call function_1
    li t0, 6
    sw t0, 0x10(s0)
    li t1, 0x1300
    sw a0, 40(t1)
    sw s1, 44(t1)
    sw a3, 48(t1)

    ; COUNTERS
    csrr t0, mcycle
    csrr a0, minstret
    sltu a1, a0, t0
    sw a1, 52(t1)
    sltu a1, zero, a0
    sw a1, 56(t1)
    j branch_tests

.org 0x810
branch_tests:
    li s0, IO
    li t0, 7
    sw t0, 0x10(s0)
    li s1, BRANCH_RESULTS

    ; ALIASED ENTRIES
    ; alias_near and alias_far are 8 KB apart and share a BTB entry and its
    ; tag, but not a target, so each hit on the other's entry is corrected
    ; in decode. alias_plain shares the entry of alias_jump and is no branch.
    ; The steps do not commute, so a pass down the wrong path shows in a0.
    li t2, 6
    li a0, 0
alias_loop:
    addi a0, a0, 1
alias_near:
    bne t2, zero, alias_near_taken
    addi a0, a0, 0x100
alias_near_taken:
    slli a0, a0, 1
alias_jump:
    j alias_far_block
alias_done:
    sw a0, 12(s1)

    ; LOOP WITH A FORWARD JUMP
    li t2, 40
    li a0, 0
loop_sum:
    add a0, a0, t2
    andi t0, t2, 1
    bne t0, zero, loop_odd
    addi a0, a0, 3
    j loop_next
loop_odd:
    xori a0, a0, 0x55
loop_next:
    addi t2, t2, -1
    bne t2, zero, loop_sum
    sw a0, 0(s1)

    ; BRANCH THAT STOPS BEING TAKEN
    ; fade_branch is taken for the first 12 passes and falls through after.
    li t2, 0
    li a0, 0
    li a1, 24
fade:
    slti t0, t2, 12
fade_branch:
    bne t0, zero, fade_taken
    addi a0, a0, 7
    j fade_next
fade_taken:
    add a0, a0, t2
fade_next:
    addi t2, t2, 1
    blt t2, a1, fade
    sw a0, 4(s1)

    ; INDIRECT CALLS
    ; The first eight calls go to double, then odd passes go to add_five, so
    ; the JALR's entry holds the wrong target every other pass. The returns
    ; always go back to one place.
    li t2, 0
    li a0, 1
    li a1, 16
indirect:
    la t1, double
    slti t0, t2, 8
    bne t0, zero, indirect_call
    andi t0, t2, 1
    beq t0, zero, indirect_call
    la t1, add_five
indirect_call:
    jalr ra, 0(t1)
    addi t2, t2, 1
    blt t2, a1, indirect
    sw a0, 8(s1)

    li t0, 8
    sw t0, 0x10(s0)
    ebreak

double:
    add a0, a0, a0
    ret

add_five:
    addi a0, a0, 5
    ret

.org 0x283C
alias_far_block:
    xori a0, a0, 0x35
alias_far:
    bne t2, zero, alias_far_taken
    addi a0, a0, 0x200
alias_far_taken:
    addi t2, t2, -1
alias_plain:
    addi a0, a0, 8
    beq t2, zero, alias_exit
    j alias_loop
alias_exit:
    j alias_done

.org 0x29400
function_1:
    li a0, 0x1111
    addi a0, a0, 0x22
    ret

.org 0x56800
function_2:
    li a0, 0x2222
    addi a0, a0, 0x33
    ret
}

set image [assemble $source]

# Each aliased pair must map to one BTB entry and tag (16 entries, tag bits 11 to 6).
foreach {near far} {alias_near alias_far alias_jump alias_plain} {
    set distance [expr {[dict get $labels $far] - [dict get $labels $near]}]
    if {$distance != 0x2000} { error [format "%s is 0x%X past %s, not 0x2000" $far $distance $near] }
}

# Code must stay out of set 0 except the reset vector and the two functions,
# so that the one-way cache keeps them.
dict for {address word} $image {
    if {($address & 0x3F0) == 0 && $address >= 0x10 && $address < 0x29400} {
        error [format "code at 0x%X falls in set 0" $address]
    }
}

# DATA
proc word32 {value} { mask $value 32 }
set address 0x1000
foreach value $input { dict set image $address [word32 $value]; incr address 4 }
set address 0x1080
foreach value $operand_pairs { dict set image $address [word32 [expr {$value}]]; incr address 4 }
foreach {line seed} {0x29600 1 0x19A00 2 0x56A00 3 0x30E00 4 0x4F200 5} {
    for {set offset 0} {$offset < 16} {incr offset 4} {
        dict set image [expr {$line + $offset}] [expr {($seed << 24) | ($line + $offset)}]
    }
}

# EXPECTED RESULTS
proc signed32 {value} {
    set value [mask $value 32]
    expr {$value >= 0x80000000 ? $value - 0x100000000 : $value}
}

proc rv_div {a b signed} {
    if {$signed} { set a [signed32 $a]; set b [signed32 $b] } else { set a [mask $a 32]; set b [mask $b 32] }
    if {$b == 0} { return [list 0xFFFFFFFF [mask $a 32]] }
    set quotient [expr {abs($a) / abs($b)}]
    if {($a < 0) != ($b < 0)} { set quotient [expr {-$quotient}] }
    list [mask $quotient 32] [mask [expr {$a - $quotient * $b}] 32]
}

set expected {}
proc expect {address value} {
    global expected
    dict set expected $address [mask $value 32]
}

set sorted [lsort -integer $input]
set address 0x1100
foreach value $sorted { expect $address $value; incr address 4 }
set checksum 0
for {set index 0} {$index < 16} {incr index} {
    incr checksum [expr {[lindex $sorted $index] * ($index + 1)}]
}
expect 0x1200 $checksum

set address 0x1240
foreach {a b} $operand_pairs {
    set a [expr {$a}]
    set b [expr {$b}]
    set sa [signed32 $a]
    set sb [signed32 $b]
    set ua [mask $a 32]
    set ub [mask $b 32]
    expect $address [expr {$sa * $sb}]
    expect [expr {$address + 4}] [expr {($sa * $sb) >> 32}]
    expect [expr {$address + 8}] [expr {($sa * $ub) >> 32}]
    expect [expr {$address + 12}] [expr {($ua * $ub) >> 32}]
    lassign [rv_div $a $b 1] quotient remainder
    expect [expr {$address + 16}] $quotient
    expect [expr {$address + 24}] $remainder
    lassign [rv_div $a $b 0] quotient remainder
    expect [expr {$address + 20}] $quotient
    expect [expr {$address + 28}] $remainder
    incr address 32
}

expect 0x1300 0xBEEFA521
expect 0x1304 0xFFFFFFA5
expect 0x1308 0xA5
expect 0x130C 0xFFFFBEEF
expect 0x1310 0xBEEF
expect 0x1314 0xBEEFA521
expect 0x1318 [expr {(3 << 24) | 0x56A08}]
expect 0x131C [expr {(1 << 24) | 0x29608}]
expect 0x1320 0x5A5A
expect 0x1324 0x12345678
expect 0x1328 0x1133
expect 0x132C 0x2255
expect 0x1330 4
expect 0x1334 1
expect 0x1338 1
expect 0x2960C 0x5A5A

set sum 0
for {set count 40} {$count > 0} {incr count -1} {
    incr sum $count
    set sum [expr {$count & 1 ? $sum ^ 0x55 : $sum + 3}]
}
expect 0x1340 $sum

set sum 0
for {set pass 0} {$pass < 24} {incr pass} { incr sum [expr {$pass < 12 ? $pass : 7}] }
expect 0x1344 $sum

set value 1
for {set pass 0} {$pass < 16} {incr pass} {
    set value [expr {$pass < 8 || $pass % 2 == 0 ? 2 * $value : $value + 5}]
}
expect 0x1348 $value
set value 0
for {set pass 0} {$pass < 6} {incr pass} { set value [expr {((2 * ($value + 1)) ^ 0x35) + 8}] }
expect 0x134C $value

# OUTPUT
set folder [lindex $argv 0]
if {$folder eq ""} { set folder [file dirname [info script]] }

set file [open [file join $folder program_drop.hex] w]
puts $file "// Generated by make_program_drop.tcl: program and data image of the core testbench for the netlist drop."
set last -8
foreach address [lsort -integer [dict keys $image]] {
    if {$address != $last + 4} { puts $file [format "@%08X" [expr {$address >> 2}]] }
    puts $file [format "%08X" [dict get $image $address]]
    set last $address
}
close $file

set file [open [file join $folder expected_drop.hex] w]
puts $file "// Generated by make_program_drop.tcl: address and expected word after the program halts."
foreach address [lsort -integer [dict keys $expected]] {
    puts $file [format "%08X%08X" $address [dict get $expected $address]]
}
close $file
