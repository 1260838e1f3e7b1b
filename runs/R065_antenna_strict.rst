R065: the stricter antenna deck on release 1.9's lane
=====================================================

``make antenna-strict`` runs the kit's antenna deck made stricter, so that a
diode counts only where it joins on the same layer, on the lane's GDS that
ships. It was run on the final GDS of the lane of run R063 (commit 5a7cff8),
which equals release 1.8's byte for byte, by the command of its recipe
(``scripts/antenna_strict.py`` with 2 threads, report and work folder under
the build folder)::

    IHP SG13G2 antenna deck, strict (a diode counts only where it joins on the same layer) on hre_lane, 11.4 min
    rule               markers largest ratio  limit
    Ant.a                    0             -  200.0
    Ant.b_Metal1 .. Ant.b_TopMetal2, Ant.e_*     0
    Ant.d_Via1 .. Ant.f_TopVia2                  0
    Ant.g, Ant.h, Ant.i      0
    CLEAN antenna strict: no marker

No rule has a marker. The top's GDS was not checked by this deck, as the
recipe checks the lane alone. Nothing else was run.
