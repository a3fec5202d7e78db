Routing: gap between the stacked banks
======================================

The first layout to reach detailed routing left seven markers, all on M4 at two places,
(73.75, 43.10) and (94.08, 43.10) um. Both are the lowest read pin (``rd_out[0]``, 0.048 um above
the macro's edge) of an upper bank, ``u_bank0`` and ``u_bank1``. In the floorplan each upper bank
abutted the bank below it, so the pin sat 48 nm above the lower macro's outline and 24 nm above
the upper macro's own VSS rail. The router could not leave the pin without a short to one of them,
and extraction then refused the layout.

The upper banks now stand at y = 42.96 um in the core instead of 42 um. The gap of 0.96 um is 20 M4
tracks, so the pins stay on the M4 grid, and the halo keeps rows out of it. Every channel still
measures 20.3 um, and the banks' tops stay below the upper band at 85 um.

========================= ============= ===============
Figure                    Banks abutted 0.96 um apart
========================= ============= ===============
Router markers            7             0
Extraction                refused       clean
Setup WNS at SS (ps)      (none)        +31.9
Hold WNS at FF (ps)       (none)        +9.1
========================= ============= ===============

Report lines of the first run (router's violation report)::

    violation type: Short
        srcs: net:_011428_ inst:u_bank0.u_macro
        bbox = (73.7650, 43.1520) - (73.8000, 43.1760) on Layer M4
    violation type: Short
        srcs: net:_011492_ inst:u_bank1.u_macro
        bbox = (94.0800, 43.1520) - (94.1530, 43.1760) on Layer M4

Timing of the second run is from the routed extraction at both corners, before the routed repair.
The first run's timing was not extracted.
