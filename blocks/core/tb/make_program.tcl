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
set csrs {mtvec 0x305 mscratch 0x340 mepc 0x341 mcause 0x342 mcycle 0xB00 minstret 0xB02 instret 0xC02}

# A label not yet placed reads as the current address in the first pass, so
# that a forward branch far from address 0 still fits its offset.
proc value {text} {
    global labels pass here
    if {[string is integer -strict $text]} { return [expr {$text}] }
    if {[regexp {^(\w+)([+-])([0-9]+)$} $text -> label sign offset]} {
        return [expr "[value $label] $sign $offset"]
    }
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

proc assemble {source {symbols {}}} {
    global here image labels pass memory_map
    set labels [dict merge $memory_map $symbols]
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
set memory_map [dict create \
    INPUT 0x1000 OPERANDS 0x1080 WORK 0x1100 RESULTS 0x1200 \
    LINE_A 0x29600 LINE_B 0x19A00 LINE_C 0x56A00 LINE_D 0x30E00 LINE_E 0x4F200 \
    ERROR_LINE 0x7FF00 ERROR_ADDRESS 0x80000000 IO 0x40000000]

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
    ebreak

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

# OUTPUT
set folder [lindex $argv 0]
if {$folder eq ""} { set folder [file dirname [info script]] }

proc write_image {name what} {
    global folder image expected
    set suffix [expr {$name eq "" ? "" : "_$name"}]

    set file [open [file join $folder program$suffix.hex] w]
    puts $file "// Generated by make_program.tcl: program and data image of the core testbench$what."
    set last -8
    foreach address [lsort -integer [dict keys $image]] {
        if {$address != $last + 4} { puts $file [format "@%08X" [expr {$address >> 2}]] }
        puts $file [format "%08X" [dict get $image $address]]
        set last $address
    }
    close $file

    set file [open [file join $folder expected$suffix.hex] w]
    puts $file "// Generated by make_program.tcl: address and expected word after the program halts."
    foreach address [lsort -integer [dict keys $expected]] {
        puts $file [format "%08X%08X" $address [dict get $expected $address]]
    }
    close $file
}

write_image "" ""

# DIRECTED TESTS
# Each test below has its own image. Its expected words may include bench
# table entries at 0xF000_0000 (addresses and values that the bench needs)
# and the traps that the bench must see in order at 0xF000_1000 (cause, then
# mepc). Neither range is memory.
proc new_image {} {
    global expected expected_traps
    set expected {}
    set expected_traps 0
}

proc table {index value} { expect [expr {0xF0000000 + 4 * $index}] $value }

proc expect_trap {cause pc} {
    global expected_traps
    expect [expr {0xF0001000 + 8 * $expected_traps}] $cause
    expect [expr {0xF0001004 + 8 * $expected_traps}] $pc
    incr expected_traps
}

proc label {name} {
    global labels
    dict get $labels $name
}

set data_key 0x5A000000

proc fill_words {first count uncached} {
    global image data_key
    for {set address $first} {$address < $first + 4 * $count} {incr address 4} {
        set bus_address [expr {$uncached ? $address | 0x40000000 : $address}]
        dict set image $address [mask [expr {$bus_address ^ $data_key}] 32]
    }
}

# Every program opens with a short loop, so that the drop's BTB redirects
# fetch at least once in every run.
set prelude {
.org 0x000
reset:
    la t0, handler
    csrw mtvec, t0
    li t0, 4
warm_up:
    addi t0, t0, -1
    bne t0, zero, warm_up
    j main

.org 0x040
handler:
    csrr a5, mcause
    lui a4, 0x40000
    sw a5, 0x20(a4)
    csrr a5, mepc
    sw a5, 0x24(a4)
}

set halt_handler {
    ebreak
}

# COUNTERS
# The same measurement four times: first from a cold instruction cache, with
# odd passes entered from a taken branch and even passes behind a load that
# misses, so that each CSR access meets other instructions in the pipeline.
set source $prelude$halt_handler
append source {
.org 0x100
main:
    li s0, COUNTER_RESULTS
    li s1, COLD_LINES
    li gp, 0
    li t0, 1000
    li t1, 700
pass:
    andi t2, gp, 1
    bne t2, zero, measure
    lw a5, 0(s1)
    addi s1, s1, 0x400
measure:
    csrw minstret, t0
    csrr a0, minstret
    csrr a1, minstret
    nop
    nop
    csrr a2, instret
    csrw minstret, t1
    nop
    csrr a3, minstret
    csrr a4, instret
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    nop
    csrr t2, instret
    sub a4, t2, a4
    sw a0, 0(s0)
    sw a1, 4(s0)
    sw a2, 8(s0)
    sw a3, 12(s0)
    sw a4, 16(s0)
    addi s0, s0, 32
    addi gp, gp, 1
    li t2, COUNTER_PASSES
    blt gp, t2, pass
    ebreak
}

set counter_passes 4
set image [assemble $source [dict create COUNTER_RESULTS 0x1400 COLD_LINES 0x8000 \
                                         COUNTER_PASSES $counter_passes]]
new_image
table 0 0x1400
table 1 $counter_passes
for {set pass 0} {$pass < $counter_passes} {incr pass} {
    set address [expr {0x1400 + 32 * $pass}]
    foreach value {1000 1001 1004 701 11} {
        expect $address $value
        incr address 4
    }
}
write_image counters ", instret and minstret"

# REPLACEMENT
# Lines 1 to 5 share set 0x2A of the data cache, and the uncached load reads
# an address in the same set. Marks separate the loads on the bus.
set replacement_set 0x2A
proc replacement_line {number} {
    global replacement_set
    expr {0x8000 + $number * 0x400 + $replacement_set * 16}
}

set source $prelude$halt_handler
append source {
.org 0x100
main:
    li s0, IO
    li t0, 1
    sw t0, 0x10(s0)
    li t1, LINE_2
    lw a0, 0(t1)
    li t0, 2
    sw t0, 0x10(s0)
    lw a1, 4(t1)
    li t0, 3
    sw t0, 0x10(s0)
    li t1, LINE_3
    lw a2, 0(t1)
    li t0, 4
    sw t0, 0x10(s0)
    li t1, LINE_1
    lw a3, 0(t1)
    li t0, 5
    sw t0, 0x10(s0)
    li t1, LINE_4
    lw a4, 0(t1)
    li t0, 6
    sw t0, 0x10(s0)
    lw a5, 4(t1)
    li t0, 7
    sw t0, 0x10(s0)
    li t1, UNCACHED
    lw s1, 0(t1)
    li t0, 8
    sw t0, 0x10(s0)
    li t1, LINE_5
    lw gp, 0(t1)
    li t0, 9
    sw t0, 0x10(s0)
    li t1, LINE_3
    lw tp, 4(t1)
    li t0, 10
    sw t0, 0x10(s0)
    li t1, LINE_2
    lw t2, 8(t1)
    li t0, 11
    sw t0, 0x10(s0)
    li t1, LINE_4
    lw ra, 8(t1)
    li t0, 12
    sw t0, 0x10(s0)

    li t1, REPLACEMENT_RESULTS
    sw a0, 0(t1)
    sw a1, 4(t1)
    sw a2, 8(t1)
    sw a3, 12(t1)
    sw a4, 16(t1)
    sw a5, 20(t1)
    sw s1, 24(t1)
    sw gp, 28(t1)
    sw tp, 32(t1)
    sw t2, 36(t1)
    sw ra, 40(t1)
    ebreak
}

set symbols [dict create REPLACEMENT_RESULTS 0x1400 UNCACHED [expr {0x40000000 | [replacement_line 0]}]]
for {set number 1} {$number <= 5} {incr number} { dict set symbols LINE_$number [replacement_line $number] }
set image [assemble $source $symbols]
for {set number 0} {$number <= 5} {incr number} { fill_words [replacement_line $number] 4 0 }
new_image
table 0 [replacement_line 2]
table 1 1
table 2 10
set address 0x1400
foreach {line word uncached} {2 0 0  2 1 0  3 0 0  1 0 0  4 0 0  4 1 0  0 0 1  5 0 0  3 1 0  2 2 0  4 2 0} {
    expect $address [expr {([replacement_line $line] + 4 * $word) ^ $data_key}]
    incr address 4
}
write_image replacement ", data cache replacement"

# MISALIGNED JUMPS
# Each transfer to a target with bit 1 set must trap on itself, and the
# handler resumes after it. Every word that a target with bits 1 and 0
# dropped could reach leads to the end of its case, so a core that jumps
# anyway still reaches the checks. The last case calls a near function
# twice through one JALR and then sends the same JALR to the function plus
# 2, so that the drop's BTB holds the aligned target when it traps.
set source $prelude
append source {
    addi a5, a5, 4
    csrw mepc, a5
    mret

.org 0x100
main:
    li s0, JUMP_RESULTS
    li s1, 0x5A5A

    ; JALR TO TARGET PLUS 2
    mv ra, s1
    la t1, jalr_two_target
jalr_two:
    jalr ra, 2(t1)
    j jalr_two_done
jalr_two_target:
    j jalr_two_done
    j jalr_two_done
jalr_two_done:
    sw ra, 0(s0)

    ; JALR TO TARGET PLUS 3
    mv ra, s1
    la t1, jalr_three_target
jalr_three:
    jalr ra, 3(t1)
    j jalr_three_done
jalr_three_target:
    j jalr_three_done
    j jalr_three_done
jalr_three_done:
    sw ra, 4(s0)

    ; JALR TO TARGET PLUS 1
    ; JALR drops bit 0, so this target is aligned and must not trap.
    mv ra, s1
    la t1, jalr_one_target
jalr_one:
    jalr ra, 1(t1)
    j jalr_one_done
jalr_one_target:
    j jalr_one_done
jalr_one_done:
    sw ra, 8(s0)

    ; JAL WITH OFFSET 10
    mv ra, s1
jal_ten:
    jal ra, jal_ten+10
    j jal_ten_done
    j jal_ten_done
    j jal_ten_done
jal_ten_done:
    sw ra, 12(s0)

    ; TAKEN BEQ WITH OFFSET 10
beq_taken:
    beq zero, zero, beq_taken+10
    j beq_taken_done
    j beq_taken_done
    j beq_taken_done
beq_taken_done:

    ; NOT-TAKEN BEQ WITH OFFSET 10
    li a0, 1
    li a1, 0
beq_not_taken:
    beq a0, zero, beq_not_taken+10
    addi a1, a1, 0x77
    j beq_not_taken_done
    j beq_not_taken_done
beq_not_taken_done:
    sw a1, 16(s0)

    ; TAKEN BNE WITH OFFSET -10
    j bne_back
    j bne_back_done
    j bne_back_done
    j bne_back_done
bne_back:
    bne a0, zero, bne_back-10
    j bne_back_done
bne_back_done:

    ; JALR WITH A BTB ENTRY
    li gp, 3
    li sp, 0
jalr_loop:
    la t1, near_function
    li t0, 1
    bne gp, t0, jalr_call
    addi t1, t1, 2
jalr_call:
    mv ra, s1
jalr_predicted:
    jalr ra, 0(t1)
    addi gp, gp, -1
    bne gp, zero, jalr_loop
    sw ra, 20(s0)
    sw sp, 24(s0)
    ebreak

near_function:
    addi sp, sp, 1
    ret
}

set image [assemble $source [dict create JUMP_RESULTS 0x1400]]
new_image
foreach site {jalr_two jalr_three jal_ten beq_taken bne_back jalr_predicted} { expect_trap 0 [label $site] }
expect 0x1400 0x5A5A
expect 0x1404 0x5A5A
expect 0x1408 [expr {[label jalr_one] + 4}]
expect 0x140C 0x5A5A
expect 0x1410 0x77
expect 0x1414 0x5A5A
expect 0x1418 2
write_image jumps ", misaligned jump targets"

# RESETS OF ONE DOMAIN
# One image serves the reset runs, and the bench picks the case in the word
# at CASE before the core leaves reset.
#   0  N uncached writes (N in the word after CASE), then a halt
#   1  traffic: per pass, uncached loads, a load from a new data line,
#      more uncached loads, and a call into a new code line
#   2  groups of one to four uncached writes with a pause after each group
# The counts of uncached loads come from a linear congruential sequence, so
# that the FIFO pointers meet the new lines at every position.
# Every load checks its word, and a wrong one is reported at 0x4000_0030.
# A line never fetched before misses whatever its tag, so the lines are
# packed. Code lines use sets 48 to 63, so that they never evict the code
# below.
# Each returns from its second word, so that fetch never runs on into the
# next line, whose refill would be on a wrong path.
set line_count 128
set slot_count 200
set source $prelude
append source {
    mret

main:
    li t0, CASE
    lw t1, 0(t0)
    lw t2, 4(t0)
    beq t1, zero, idle
    li t0, 1
    beq t1, t0, traffic
    j writes

    ; N WRITES AND A HALT
idle:
    li s0, SLOTS
idle_store:
    beq t2, zero, idle_halt
    sw t2, 0(s0)
    addi s0, s0, 4
    addi t2, t2, -1
    j idle_store
idle_halt:
    ebreak

    ; TRAFFIC
traffic:
    li s0, PADS
    li a3, DATA_KEY
    li gp, 0
    li sp, 0
    li s1, 1
pass:
    li t0, 1103515245
    mul s1, s1, t0
    li t0, 12345
    add s1, s1, t0
    srli t2, s1, 16
    andi t2, t2, 7
    call pads
    slli t1, gp, 4
    andi t0, gp, 3
    slli t0, t0, 2
    add t1, t1, t0
    li t0, DATA_LINES
    add t1, t1, t0
data_load:
    lw a1, 0(t1)
    xor a0, a1, t1
    bne a0, a3, bad_data
    srli t2, s1, 20
    andi t2, t2, 7
    call pads
    srli t1, gp, 4
    slli t1, t1, 10
    andi t0, gp, 15
    addi t0, t0, 48
    slli t0, t0, 4
    add t1, t1, t0
    li t0, CODE_LINES
    add t1, t1, t0
    slli sp, sp, 1
    jalr ra, 0(t1)
    addi gp, gp, 1
    li t0, LINE_COUNT
    blt gp, t0, pass
    li t0, CHECKSUM
    sw sp, 0(t0)
    ebreak

pads:
    beq t2, zero, pads_done
pad_load:
    lw a1, 0(s0)
    xor a0, a1, s0
    bne a0, a3, bad_pad
    addi s0, s0, 4
    addi t2, t2, -1
    j pads
pads_done:
    ret

bad_data:
    mv s0, t1
bad_pad:
    lui a4, 0x40000
    sw s0, 0x30(a4)
    sw a1, 0x34(a4)
    ebreak

    ; WRITE GROUPS
writes:
    li s0, SLOTS
    li gp, 0
    li s1, 0
    li tp, SLOT_COUNT
write_group:
    andi t1, s1, 3
    addi t1, t1, 1
write_store:
    addi gp, gp, 1
    sw gp, 0(s0)
    addi s0, s0, 4
    addi t1, t1, -1
    bne t1, zero, write_store
    addi s1, s1, 1
    li t2, 12
write_pause:
    addi t2, t2, -1
    bne t2, zero, write_pause
    blt gp, tp, write_group
    ebreak
}

proc code_line {number} { expr {0x10000 + ($number >> 4) * 0x400 + (48 + ($number & 15)) * 16} }
proc data_word {number} { expr {0x20000 + $number * 16 + ($number & 3) * 4} }

for {set number 0} {$number < $line_count} {incr number} {
    append source "\n.org [code_line $number]\n"
    append source "    addi sp, sp, [expr {$number + 1}]\n    ret\n    nop\n    nop\n"
}

set symbols [dict create CASE 0x1000 SLOTS 0x40040000 SLOT_COUNT $slot_count PADS 0x40030000 \
                 DATA_KEY $data_key DATA_LINES 0x20000 CODE_LINES 0x10000 LINE_COUNT $line_count \
                 CHECKSUM 0x1400]
set image [assemble $source $symbols]

dict for {address word} $image {
    if {$address >= 0x300 && $address < 0x10000} {
        error [format "code at 0x%X reaches the sets of the code lines" $address]
    }
}

dict set image 0x1000 0
dict set image 0x1004 0
fill_words 0x30000 2048 1
for {set number 0} {$number < $line_count} {incr number} {
    fill_words [expr {[data_word $number] & ~15}] 4 0
}

set checksum 0
for {set number 0} {$number < $line_count} {incr number} {
    set checksum [mask [expr {2 * $checksum + $number + 1}] 32]
}

new_image
table 0 0x1000
table 1 [label pad_load]
table 2 [label data_load]
table 3 0x1400
table 4 $checksum
table 5 0x40040000
table 6 $slot_count
table 7 0x40030000
table 8 [expr {0x40030000 + 4 * 2048}]
table 9 0x20000
table 10 [expr {[data_word [expr {$line_count - 1}]] + 16}]
table 11 0x10000
table 12 [expr {[code_line [expr {$line_count - 1}]] + 16}]
write_image resets ", resets of one domain"
