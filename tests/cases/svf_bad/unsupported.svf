! Bad case of the bench's SVF player: one statement on each line that the player does not play or does not
! understand; the player must report every one and play none. Line numbers are checked, so add at the end.
STATE RESET;
TRST OFF;
STATE RESET;
STATE IDLE;
SDR 8 TDI (1A5) TDO (00) MASK (FF);
SDR 16 TDO (0000);
SIR 4 TDI (G);
RUNTEST 10 SCK;
RUNTEST IDLE 5 TCK 1.0E-06 SEC MAXIMUM 1.0E-07 SEC;
RUNTEST DRPAUSE 5 TCK;
STATE DRPAUSE;
ENDDR DRPAUSE;
TRST Z;
HDR 8 TDI (00);
FREQUENCY 1.0E+07 HZ;
SDR 70 TDI (0);
PIO (HLX);
SDR 4 TDI (1) TDI (2);
SDR 4 TDO (1) MASK;
SDR 4 TDI (1) TDX (1);
RUNTEST IDLE 5 TCK ENDSTATE DRPAUSE;
RUNTEST IDLE;
RUNTEST 1.0E-06 SEC EXTRA;
FREQUENCY 20 MHZ;
SDR 4 TDI 1;
