Hit readout engine releases
===========================

Release 1.1
-----------

Release 1.1 is the same design as release 1.0 in a smaller block. The RTL,
the testbench and its reference model, the constraints, ``STRIPS`` = 48 and
every unit and macro are those of release 1.0. The block is 3,548.64 x
1,406.58 um (4,991,446 um\ :sup:`2`, 2.52:1) against 3,635.52 x 1,470.42 um
(5,345,741 um\ :sup:`2`, 2.47:1), 6.6% less die area. The lane is 873.60 x
1,073.52 um (937,827 um\ :sup:`2`) against 866.40 x 1,099.98 um (953,023
um\ :sup:`2`).

What changed, with its gain on the block's area taken in this order (runs
R022 and R023):

.. list-table::
   :header-rows: 1

   * - Change
     - Block area
     - Reason
   * - the lane row: lanes on the core's west and east edges, 14.88 um
       channels instead of 29.76 um, one row of strip buffers under the lanes
       instead of three
     - -196,708 um\ :sup:`2`
     - the margins beside the lanes and the channels held no cells, and the
       192 strip buffers fit in one row
   * - top band of 310 um instead of 340 um
     - -105,820 um\ :sup:`2`
     - the SRAM supply straps on Metal5 stand 48 um apart instead of 16 over
       the top's SRAMs, so the top's wires cross the derandomizers on Metal5,
       and the derandomizers and the coincidence SRAM stand flush with the
       core's edges; the corridor under the derandomizers then routes with
       no overflow
   * - lane of 1,800 sites and 282 rows instead of 1,785 sites and 289 rows
     - -51,767 um\ :sup:`2`
     - synthesis at its higher effort gives the lane 2.1% less cell area from
       the same RTL, so the lane is sized again at 56%, with the width that
       brings the block to about 2.5:1

Other changes: the SRAMs' constant pins share one tie cell per group of up
to eight neighbouring pins (about 80 tie cells in a lane instead of 512),
TopMetal1 tracks follow the PDK's 3.28 um pitch, the readout pins face the
corridor rather than a derandomizer, the lanes' power grid keeps a 2 um halo
so that the core grid reaches the strip buffers' row, and the scan clock
balance no longer swings a tree between two delay-cell counts. The sign-off
configuration of the block holds the new area and aspect goals. The review
of the new floorplan is DR15 to DR21 in Hit readout engine design review.

Not changed: function, registers and interface; the bench runs and their
results on the RTL; coverage and mutant draws on the RTL; the lane's pin
order and the block's pin edges; every target of release 1.0.

Release 1.0 stays buildable at its commit:

::

    git checkout a56cec0
    make signoff

Sign-off of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` from a clean checkout of 156b5aa passed both levels with
every own check (run R023):

::

    SIGNOFF PASS hre_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hre_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The release commit is 35c65f6. It differs from 156b5aa in documents, run
records, a report script, one bad-input case of CI and one line of the
placement script, which connects the supplies of the grouped tie cells where
they are made; at b0f91e7 the release runs passed but CI found those supply
pins open in the placed lane (R024). Run R025 repeats ``make signoff`` at
9f093be, whose build and sign-off inputs are those of 35c65f6, from a clean
checkout with the lock check, then ``make handoff`` and ``signoff run
signoff/NAME.toml --release`` for each level.

Known limitations of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 1.0 below hold, except the two on cell counts and hold
cells, which read for release 1.1:

- The block has 90,058 cells after placement (4 x 19,050 + 13,858) and
  96,278 after routing (4 x 20,142 + 15,710) at ``STRIPS`` = 48, against the
  specification's estimate of about 73,000.
- Most added cells are needed by a limit. Most of a lane's 1,380 slew
  buffers are the trees of ``rst_lhc_n`` and ``scan_en``, with 3,774 loads
  each under the kit's fanout limit of 8 (1,303 of 1,333 in the lane of
  R022), and the hold cells sit at SRAM write inputs, which
  ask 0.85 to 1.38 ns of hold at the slow corner. Routing adds 28 hold cells in
  a lane and 111 in the top (47 at SRAM inputs, 15 on lane outputs, 37
  elsewhere in func, 11 on scan paths), with 0.103 to 0.302 ns of hold slack
  left through them on the extracted wires; the flow has no step that takes
  them out. Clocking the SRAMs ahead of their tree was tried and did not
  remove the SRAM input hold cells (R022).
- The block's die area lies 8,554 um\ :sup:`2` under its goal of 5,000,000
  um\ :sup:`2`. Its band height of 310 um rests on global routes of the
  placed block: at 300 um the corridor under the derandomizers overflowed
  (R022).

Release 1.0
-----------

Release 1.0 of the hit readout engine is commit a56cec0. It holds the block
``hre_top`` and its hardened lane ``hre_lane`` in IHP SG13G2 at 120.24 MHz,
from RTL to GDS, with the flow that rebuilds both levels and the checks that
sign them off. The commits after it record the runs made at the release
commit (R021) and change no file that the build or the sign-off reads.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL, 25 modules and a package, ``STRIPS`` = 48
     - ``rtl/``
   * - testbench of ``hre_top`` and its reference model, 12 runs
     - ``tb/``
   * - constraints of the func and shift modes for both levels
     - ``constraints/``
   * - synthesis, scan swap and stitch, floorplan, power grid, placement,
       clock trees, routing, ECO, fill and GDS, lane views, hand-off views
     - ``tools/``, ``flow/``, ``Makefile``
   * - own checks and their bad-input cases
     - ``scripts/``, ``tests/``
   * - sign-off configurations and locked limits
     - ``signoff/``
   * - specification, interface, review table, integration notes
     - ``doc/``
   * - run table, run records and recorded sign-off figures
     - ``runs/``

Sign-off
~~~~~~~~

Both levels are signed off in both modes, and every own check passes. The
whole sign-off (``make signoff`` from a clean checkout, run R018, commit
9ba8e7a) gave:

::

    SIGNOFF PASS hre_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hre_top: 30 passed; not applicable: frozen, rebuilt, faults, record

At the release commit ``make signoff`` was run again from a clean checkout,
followed by ``make handoff`` and ``signoff run signoff/NAME.toml --release``
for each level. Run R021 records their verdict lines. Between 9ba8e7a and the
release, the lane's shift SDC lost the exception on the scan flops' data pins
that the top keeps (R021), and the other commits changed only documents, run
records and the recorded sign-off figures.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` writes, from the final databases, for each level: the GDS
with fill, the LEF abstract, Liberty at the slow, typical and fast corners,
the final netlist and one with supply connections, SPEF at each corner and
the SDC of each mode, with ``MANIFEST.txt`` listing what each view was built
from and ``READBACK.txt`` the result of reading each view back. The views are
not committed. The views of release 1.0 were written from a clean checkout
of the release commit, and every read-back line passed (R021). Hit readout
engine integration notes, section Hand-off views, says what the read-back
checks and what it does not.

Known limitations
~~~~~~~~~~~~~~~~~

- The block has 95,032 cells after placement and 100,872 after routing at
  ``STRIPS`` = 48, the lowest accepted value, against the specification's
  estimate of about 73,000. The excess is function (Hit readout engine
  implementation plan, section Levels and sizes).
- A window that starts after its accept is held open until the lane's stream
  reaches it, so an accept whose ``acc_bcid`` lies in the future can hold a
  lane's later fragments for up to about 1,780 crossings (Hit readout engine
  interface, section Accepts and windows). No run sends such an accept, and
  the reference model takes windows 1,617 to 1,782 crossings ahead as
  complete, where the interface gives them late.
- The rate count of a strip whose level changes in the first cycle after the
  release of ``rst_lhc_n`` may differ by one, and a rate counter clear takes
  effect at a cycle between the write's acceptance and its response. Three
  lost-reset mutants of the lane survive for these reasons (R017).
- The SRAMs' BIST inputs are tied off and the SRAMs are in no scan chain, so
  they cannot be tested from the block's pins. Scan capture is not timed.
- The Liberty views model the func mode alone and give ``clk_cfg_out`` no arc.
  The SPEF corners scale one extraction, since the PDK's extraction rules hold
  one process corner.
- 41 hold cells that the routing stage put on the shift paths to the readout
  ports keep 0.261 ns of hold slack after the ECO stage lines up the scan
  clock trees, and the flow has no step that takes them out (R015).
- No formal proof of the derandomizer's crossings was run. Its Gray crossings
  are checked by assertions, by the sign-off crossing check and by the
  late-synchronizer workload (R014).

Open items
~~~~~~~~~~

None. The pending list is empty. The limitations above are known properties of
the released design, not misses of a target.
