Release 1.1
===========

Release 1.1 of ``ptt_chip`` is commit 95eb2c2: release 1.0 with the latency-buffer parity check, made as the ECO of ``runs/eco_parity.rst`` on the routed database of release 1.0.

Run
---

Commit 95eb2c2 was cloned into a fresh folder, with no ``build`` folder and an empty HOME, and this command was run at 8 threads:

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release

It rebuilt release 1.0 from synthesis to the sealed GDS, ran ``signoff run signoff/ptt_chip.toml --release`` while it built the ECO on that database (fresh synthesis of the patched RTL, ``flow/eco_parity.tcl``, final report, GDS, seal ring and fill), then ran release 1.0's own checks, ``signoff run signoff/ptt_chip_parity.toml --release`` and release 1.1's own checks. It passed (``make signoff: passed``) in 135 minutes (8,125 s).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Passed
     - Not applicable
   * - ``signoff/ptt_chip.toml --release`` (release 1.0)
     - SIGNOFF PASS
     - 29, record 18 of 18, goals 4 of 4
     - lock, frozen, rebuilt, levels, faults
   * - ``signoff/ptt_chip_parity.toml --release`` (release 1.1)
     - SIGNOFF PASS
     - 30, record 18 of 18, goals 19 of 19, frozen 6 of 6, equiv 6 of 6
     - lock, rebuilt, levels, faults

The clone lay outside the folder that holds the locked limits, so the lock check had nothing to compare and was not applicable in both runs. The lock check passed in the staged build's sign-off of release 1.1 (``runs/eco_parity.rst``). ``make own-checks`` and ``make parity-own-checks`` both passed: scan shift through all four chains, the four-state reset check, insertion, skew and clock-path slew, hold-buffer share, utilization, TopMetal2 spacing, flow timing against sign-off within 0.000 ns, the proof of the count and ``make parity-timing``.

Every figure of the release 1.1 sign-off equals the staged build's (``runs/eco_parity.rst``), apart from the RTL simulation time (11.7 s against 11.0 s). ``make parity-timing`` gave the same counts of endpoints that lost over 20 ps.

The final databases are byte-identical to those of the staged build of ``runs/eco_parity.rst``: the database of release 1.0 has sha256 26e7fa12... as before, and that of release 1.1 has sha256 8f2e1051... in both. The sealed GDS files of release 1.1 have the same size and the same records apart from the time stamps of their library and structure headers.

Views
-----

``make views views-check`` builds and reads back the views of both releases. The views of release 1.1 were built and read back on the staged build, whose database and sealed GDS the release run reproduced (above), into ``build/flow/views_parity``:

.. list-table::
   :header-rows: 1

   * - View
     - Size (bytes)
   * - ``ptt_chip.gds`` (sha256 eaa44035..., the sealed GDS that sign-off checked)
     - 99,567,158
   * - ``ptt_chip.lef``
     - 327,964
   * - ``ptt_chip.v``, ``ptt_chip_pg.v``
     - 5,198,639 and 6,178,953
   * - ``ptt_chip_slow.spef``, ``_typ``, ``_fast``
     - 42,374,812, 42,374,811 and 42,374,812
   * - ``ptt_chip_func.sdc``, ``ptt_chip_shift.sdc``
     - 20,779 and 13,433
   * - Six timing models
     - 48,240 to 49,002
   * - ``pinout.csv``
     - 4,893, equal to ``doc/pinout.csv``

``make views-check`` passed with 0 failures. The netlist, SPEF and SDC gave sign-off's slack within 1.8 ps in every mode and corner, the LEF carries all 73 bond pads with no obstruction over their openings, and the pinout is that of release 1.0.
