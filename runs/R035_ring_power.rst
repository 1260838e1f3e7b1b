R035: ring SRAM power in the sign-off's power check
===================================================

The sign-off's power check of run R032 (commit 59fd3f7) gives the lane's ring
SRAM 0.71 mW, while the bench's accesses at the Liberty's energies give about
2.4 mW (Hit readout engine releases, section Release 1.2, known limitations).
This run traces the difference from the check's own output folders of R032
(``power/``, ``activity/`` and ``report.json`` of each level), read only. The
check was not run again. A timing-analysis session of OpenROAD was run by hand
on the same inputs, and a script counted the accesses from the check's
activity file. The scripts, logs and tables were kept in the build folder of the run
and are not committed; scripts/sram_power.py now makes the same figures (make sram-power).

What the check computes
-----------------------

The activity comes from the bench's run ``test=workload`` (seed 1, clock
period 8.3167 ns as asked, 8.316 ns as simulated) on the final netlist of the
lane inside the block's bench. The simulation has no cell delays. It records
the toggle count and the time high of each net of lane 0 over the whole run,
182,824.102 ns from power-on with the reset included, which is 21,984
``clk_lhc`` cycles. The power session reads the typical Liberty of the cells
and of the three SRAMs (``typ_1p20V_25C``, copies that differ from the kit's
files only in the timing type of the ``DOUT`` arcs), the final database, the
typical parasitics and the port loads, and sets every pin of a net to that
net's transition density and duty. All 75,054 pins are annotated, the clock
pins among them, in mode ``func``. The block counts each of its four lanes at
the lane's 8.285 mW.

For each ``internal_power`` group of an input pin, the timer takes the mean of
the rise and fall energy, times the pin's transition density, times the
probability of the group's ``when``. It builds that probability from the
cell's pins, each at its own duty, as if the pins were independent. The
macro's clock pins carry the access energy, once a rising edge, by the state
of the port's three enables:

.. list-table:: Clock-pin groups of the 2P 512x32 SRAM, typical Liberty, pJ a rising edge (port B the same)
   :header-rows: 1

   * - ``when`` on ``A_CLK``
     - Energy
     - Duty in the check
     - Duty with the ring's wiring
   * - ``A_MEN & A_WEN & !A_REN`` (write)
     - 42.3165
     - 0.036
     - 0.190
   * - ``A_MEN & !A_WEN & A_REN`` (read)
     - 36.0099
     - 0
     - 0
   * - ``A_MEN & A_WEN & A_REN``
     - 47.6101
     - 0
     - 0
   * - ``!A_MEN & A_WEN & !A_REN``
     - 0.5389
     - 0.154
     - 0
   * - ``!A_MEN & A_WEN & A_REN``
     - 1.2182
     - 0
     - 0
   * - ``!A_MEN & !A_WEN & A_REN``
     - 0.3230
     - 0
     - 0
   * - ``!A_MEN & !A_WEN & !A_REN`` and ``A_MEN & !A_WEN & !A_REN``
     - 0
     - 0.656 and 0.154
     - 0.810 and 0

The address, data and mask pins carry from 0.0003 to 0.12 pJ a transition
under ``A_MEN`` or ``!A_MEN``, the ``WEN`` and ``REN`` pins 0.002 to 0.006
pJ, and ``MEN`` 0.087 pJ on its rise. The read data outputs carry none, the
BIST pins are tied and take nothing, and the leakage is 318.9 nW. In the ring, ``A_MEN`` and ``A_WEN`` are one net and
``A_REN`` is tied low, and ``B_MEN`` and ``B_REN`` are one net with ``B_WEN``
tied low. The write state therefore holds on every edge with the write enable
high, 19.0% of the edges, but the check weights it by 0.190 x 0.190. The read
state on port B gets 0.332 x 0.332 = 0.110 in place of 0.332, and two states
that the wiring never reaches get 0.154 (port A) and 0.222 (port B). The
timer's own lines for the ring with the check's activity:

::

    A_CLK (A_MEN*A_WEN)*!A_REN  0.24  0.04  2.12e-11  1.83e-04
    A_CLK (!A_MEN*A_WEN)*!A_REN  0.24  0.15  2.69e-13  9.96e-06
    B_CLK (B_MEN*!B_WEN)*B_REN  0.24  0.11  1.80e-11  4.77e-04
    B_CLK (!B_MEN*!B_WEN)*B_REN  0.24  0.22  1.62e-13  8.61e-06

The columns are transitions a nanosecond, duty of the ``when``, energy a
transition in joules and power in watts. The check thus honours every ``when``
of the Liberty and has the activity on every macro pin, but it computes the
probability of a state wrongly where the state's pins share a net.

Accesses and power
------------------

The accesses are counted from the check's activity file. The edges with a
port enabled are the enable's time high divided by the period, and the pulses
are half its toggles. Both come out whole (for example 4,170.0 and 2,398), so
the duty counts edges exactly. The lanes other than lane 0 are not in the
activity.

.. list-table:: SRAM accesses in the workload (182.8 us) and their power, R035
   :header-rows: 1

   * - Macro
     - Port
     - Accesses (enable pulses)
     - Liberty energy, pJ
     - From the accesses, mW
     - Check's clock pin, mW
   * - lane 0 ring, 2P 512x32
     - A, write
     - 4,170 of 21,984 edges (2,398)
     - 42.3165
     - 0.965
     - 0.193
   * -
     - B, read
     - 7,296 (161)
     - 36.0099
     - 1.437
     - 0.486
   * - lane 0 record store, 2P 256x32
     - A, write
     - 960 (699)
     - 33.4496
     - 0.176
     - 0.010
   * -
     - B, read
     - 960 (160)
     - 26.0060
     - 0.137
     - 0.008
   * - coincidence pipeline, 1P 256x32
     - A, write and read
     - 6,475 writes, 160 reads
     - 33.4496 and 26.0060
     - 1.233 (with 0.025 for idle edges)
     - 0.896
   * - derandomizer 0, 2P 512x32
     - A, write and B, read
     - 2,560 and 2,560 (of 18,282 ``clk_ro`` edges)
     - 42.3165 and 36.0099
     - 0.593 and 0.504
     - 0.076 and 0.075
   * - derandomizer 1, 2P 512x32
     - A, write and B, read
     - 2,080 and 2,080
     - 42.3165 and 36.0099
     - 0.481 and 0.410
     - 0.051 and 0.050

The coincidence pipeline's read enable is the inverse of its write, and a write
always has the macro enabled (``memory_enable = memory_write || issue_read``),
so its states are taken from the RTL and the two duties. Its figure in the
check is less wrong only because phantom reads and read-writes stand in for
missing writes.

.. list-table:: Macro power, mW
   :header-rows: 1

   * - Macro
     - The check (R032)
     - Clock pins by the accesses, other pins as in the check (R035)
   * - ring
     - 0.715
     - 2.439
   * - record store
     - 0.032
     - 0.327
   * - coincidence pipeline
     - 0.961
     - 1.298
   * - derandomizers
     - 0.172 and 0.122
     - 1.118 and 0.913

The hand session on the check's inputs gives the ring 0.7150 mW with the
check's activity, the same as the check's ``instances.tsv``. With the duty of
``A_WEN`` and ``B_REN`` set to 1, so that the write and read states take the
enables' own duty, it gives 2.5171 mW, of which 0.079 mW comes from the two
unreachable states that then hold on every idle edge, which leaves 2.439 mW.
With all four enables held at 1 it gives 9.454 mW, the 9.43 mW of release 1.1
(run R026) within the other pins' share. A product of duties is exact when
the enables are constant, so the figures of release 1.1 for the ring stand,
and every figure with enables that switch is low.

Where 0.71 and 2.4 mW come from
-------------------------------

The 0.71 mW is the check's clock-pin power of 0.679 mW, which weights the
write and read states by the square of the enables' duty, plus 0.036 mW of
address, data and enable pins, switching and leakage. The 2.4 mW is the
clock-pin energy of 4,170 writes at 42.32 pJ and 7,296 reads at 36.01 pJ over
the window, 0.965 and 1.437 mW. The plan's estimate (Hit readout engine
implementation plan, section Power) took 18% writes and 36% reads at the same
energies, 2.47 mW, against the measured 19.0% and 33.2%. None of its
assumptions was wrong. The check's figure is the wrong one, for every SRAM of
the block.

.. list-table:: Lane and block with the SRAMs counted by their accesses, mW
   :header-rows: 1

   * - Figure
     - The check (R032)
     - R035
   * - lane ``power_mw``
     - 8.29
     - 10.30
   * - lane ``macro_power_mw``
     - 0.75
     - 2.77
   * - top's own logic
     - 12.96
     - 15.04
   * - block ``power_mw`` (four lanes at lane 0's figure)
     - 46.11
     - 56.25
   * - block ``macro_power_mw``
     - 34.40
     - 44.54

The block stays under its goal of 120 mW. The R035 figures are computed by
hand from the check's activity and the kit's Liberty. They are not sign-off
figures.

Not run
-------

The check itself was not run again, and no figure of R032 changes. No
simulation was run, so the states of the SRAM enables were not recorded
jointly, and the lanes other than lane 0 were not counted. The address and
data pins of each macro keep the check's weighting by the enable's duty, a
share of 0.01 to 0.07 mW a macro. The release 1.1 figures of the record store
and the derandomizers (run R026) were not recomputed, since their activity
is not kept.
