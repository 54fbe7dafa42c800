R7: first mutant draw
=====================

The first mutant run on the complete testbench (ten runs) caught 15 of 30
mutants over all modules (bar 85%) and 8 of 20 in control logic (bar 70%),
in 586 s on 8 threads in CI.

Survivors fall into four groups: the serializer's list pointers and list
heads, where a wrong pointer only shows when two lists are live at once; the
bank's drain and shift logic, where a lost buffer entry shows only if the set
is read again before it is rewritten; the register-port address decode and
arm flag; and the slot headroom for Reqs, which no test yet brings near the
last 8 slots. One survivor, a clock-gate enable of one serializer slot, may
change nothing visible, since the slot's registers load only when that slot
is written.

Both bars are listed as open in the pending list. The testbench is being
extended with directed cases for each group.
