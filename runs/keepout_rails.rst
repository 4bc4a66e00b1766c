Rails at the keep-out and beside the SRAMs
==========================================

The power grid step failed its own connectivity check on RTL 2. The rows
had been cut exactly at the edges of the monitor keep-out, and the SRAM grid
had the same 2 um halo as the rows around the macros::

    [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_251_2826/VSS at location (52.110um, 70.200um).
    [ERROR PSM-0069] Check connectivity failed on VSS.
    [WARNING PDN-0257] Rails beside macro g_bank\[0\].u_bank.u_sram.u_ram have no via up
        over two pitches of the straps: VDD (2.1600, 56.9610) - (24.1920, 56.9790) on M2

Cause
-----

The keep-out starts on a row boundary (y = 70.200 um), where the rail of the
row below it is centred. The M1 and M2 obstructions of the keep-out cover the
upper half of that rail, so pdngen trimmed it to a stub, and the tap cell
under it was left without ground. Beside each SRAM, the macro grid's 2 um
halo cut the core's M5 straps at exactly the row where the rows begin, so
the first rail there had no via up.

Fix
---

The rows are now cut 2 um (the macro halo) wider than the keep-out on every
side, so that no rail or end cap lies on its edge. The SRAM grid's halo is
1 um, half the rows' halo, so the core straps reach the first rail beside
each macro. The keep-out itself stays 15 x 15 um and clear of every shape on
M1 to M5.

==========================  ======================  ======================
Figure                      Before                  After
==========================  ======================  ======================
``check_power_grid`` VSS    failed (1 tap cut off)  all shapes connected
PDN-0257 warnings           8, one per SRAM         0
Rows after cutting          1,268                   1,283
Tap cells                   732                     726
==========================  ======================  ======================

The 2 um ring of rows around the keep-out takes about 136 um2 from
placement, well inside the margin of the 46% outline. The keep-out check
in ``scripts/check_floorplan.py`` still reads the blockage itself, not
the wider cut of the rows.
