! Bad case of the gate-level BIST run: the BIST poll sequence as a loop, a vendor extension that is not
! part of IEEE 1149.1 SVF and that the bench's player does not play. Made by hand from the generated file;
! the run must fail on it.
! Starts and ends in Run-Test/Idle, after the start sequence. SVF has no loop, so the poll is one
! fixed wait for a whole run and one check of done.
! Wait: a run takes about 13,400 core_clk cycles (Memory BIST) of 8.474 ns (118 MHz), 2,272 TCK cycles
! at the highest TCK of 20 MHz; with the command crossing (5) and the status copy (8) 2,285 TCK cycles;
! 10% added and rounded up to hundreds: 2,600 TCK cycles, and at least 130 us at a slower TCK.
! A core_clk below about 104 MHz needs a longer wait.
! jtag_tdo changes on the rising edge of jtag_tck; the host samples each bit on the next rising edge
! (Test access port). The chip is alone on the scan path: no header or trailer bits.
FREQUENCY 2.00E+07 HZ;
HIR 0;
HDR 0;
TIR 0;
TDR 0;
ENDIR IDLE;
ENDDR IDLE;
LOOP 40;
RUNTEST IDLE 100 TCK ENDSTATE IDLE;
SIR 4 TDI (9) TDO (1) MASK (F);
SDR 15 TDI (0000) TDO (0002) MASK (0003);
ENDLOOP;
