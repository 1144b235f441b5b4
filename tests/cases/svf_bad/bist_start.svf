! Bad case of the gate-level BIST run: the BIST start sequence with a wrong instruction code, 0x9
! (BIST_STATUS) in place of 0x8 (BIST_CTRL) before the start command. Made by hand from the generated file;
! the run must fail on it.
! Starts and ends in Run-Test/Idle, after the reset sequence. Port A and port C idle and ports B
! and D drained before; core_clk and io_clk running. After the BIST the datapath needs core_rst_n
! and io_rst_n before traffic resumes.
! Two BIST_CTRL updates must be at least 10 TCK cycles apart; this file ends more than 20 after its update.
! jtag_tdo changes on the rising edge of jtag_tck; the host samples each bit on the next rising edge
! (Test access port). The chip is alone on the scan path: no header or trailer bits.
FREQUENCY 2.00E+07 HZ;
HIR 0;
HDR 0;
TIR 0;
TDR 0;
ENDIR IDLE;
ENDDR IDLE;
! load BIST_STATUS (0x9); Capture-IR gives 0001
SIR 4 TDI (9) TDO (1) MASK (F);
! BIST_STATUS: busy clear before the start (read 0x0000 under mask 0x0001)
SDR 15 TDI (0000) TDO (0000) MASK (0001);
! load BIST_CTRL, wrong code (0x9); Capture-IR gives 0001
SIR 4 TDI (9) TDO (1) MASK (F);
! start: d = 1, 0; the register captures the last command sent, which is not compared
SDR 2 TDI (1);
! 20 TCK cycles: the command crosses to core_clk in about 5, and a captured status is at most about 8 old
RUNTEST IDLE 20 TCK ENDSTATE IDLE;
! load BIST_STATUS (0x9); Capture-IR gives 0001
SIR 4 TDI (9) TDO (1) MASK (F);
! BIST_STATUS: busy set, done and pass clear: the start was taken (read 0x0001 under mask 0x0007)
SDR 15 TDI (0000) TDO (0001) MASK (0007);
