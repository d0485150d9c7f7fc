Release 1.0.1
=============

Release 1.0.1 holds the layouts of release 1.0 and fixes what the review of
release 1.0 found in the testbench, the hand-off set, the committed views and
the evidence behind them. It was built and judged from an empty build folder
at commit 1a0bddb with

.. code-block:: text

   make -j3 signoff SIGNOFF_FLAGS=--record
   make release

The first command rebuilt both levels to GDS, ran the leakage ECO of both,
signed off the four configurations one after the other, ran the project's
checks on the routed and on the ECO layouts, built the hand-off set and
checked its constraints. It took 6,721 s. The second ran both ECO
configurations at the release bars against the figures that the first
recorded, and took 2,354 s.

.. code-block:: text

   SIGNOFF PASS dfe_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dfe_tile_eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS hoiho_dfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS hoiho_dfe_eco: 31 passed; not applicable: antenna, faults, record

   SIGNOFF PASS dfe_tile_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS hoiho_dfe_eco: 32 passed; not applicable: antenna, faults

At the release bars both ECO configurations compared with the record
(``PASS record 20 of 20 items`` for the tile and 21 of 21 for the top),
and nothing was open.

The full check lines of all six runs and of the project's checks are in
``runs/excerpts/release_1_0_1.*.txt``.

The figures that the run recorded equal those of release 1.0, so
``runs/signoff.csv`` did not change. The hand-off manifest
(``runs/excerpts/release_1_0_1.handoff_manifest.txt``) names commit 1a0bddb
with no local change and gives both levels' GDS, netlists and SPEF the
sha256 of release 1.0. The synthesized netlists are those of release 1.0
too (``dfe_tile.v`` 5cee8a57..., ``hoiho_dfe.v`` 564514f2...). What
differs in the hand-off set is the first line of each LEF and Liberty view
and the constraints, now one file for each mode and corner.

The checks of the project passed on both sets of layouts, with the same
figures as in release 1.0 (idle power 7.3% and 7.2%, flat timing met in
every corner and mode). The new check of the hand-off constraints read
every hand-off SDC alone and compared 3,990 port slacks with the block's
own constraints, all equal. The one ``FAIL handoff_sdc`` line in the
excerpt is that check's negative run on the block's own SDC, which must
fail.

The run took 6,721 s against 5,242 s for release 1.0 because the further
DRC and mutant draws and continuous integration ran beside it. Continuous
integration (``bash .ci/run`` on a fresh clone at 1a0bddb with an empty
home folder) passed in 2,643 s. The continuous integration service's own
run of the work handed in with this release stopped after 6 s: ``python3`` on its path was another
installation than the one into which the package manager put pytest.
Commit 3236a87 has ``.ci/run`` take the first Python 3 that imports pytest
and hand it to make as ``PYTHON``; it changes no input of the layouts. A
fresh clone at 3236a87, with an empty home folder and a Python 3 without
pytest first on the path, passed ``.ci/run`` here (about 40 minutes beside
other runs). A fresh clone at 5271d1b passed it too, in 875 s on an
otherwise idle machine whose ``python3`` had no pytest, as on the service;
``.ci/run`` installed the package and took ``/usr/bin/python3``.

Repeated at the last commit
---------------------------

Commits after 1a0bddb changed no input of the layouts: the continuous
integration script, the Python that the Makefile calls for the model's
tests and scripts (``PYTHON``, by default the same ``python3``), the DRC
records and the documents. To show that the release still builds as
released, a fresh clone of main at ad30fc8, with ``build/`` an empty link,
ran ``make -j3 signoff`` (without ``--record``, so the figures were compared
with the committed ``runs/signoff.csv``) and then ``make release``:

    SIGNOFF PASS dfe_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dfe_tile_eco: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS hoiho_dfe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS hoiho_dfe_eco: 31 passed; not applicable: lock, antenna, faults

and at the release bars 30 and 31 passed. Every check of the project
passed, as in the release run, and every file hash of the hand-off
``MANIFEST`` equals that of release 1.0.1; only its commit line differs.
``lock`` is not applicable there because the clone lay outside the
project's own folder, where the sign-off finds no lock to compare; in the
release run at 1a0bddb it passed, which makes the counts one higher. The
sign-off took 2,796 s and the release bars 1,207 s. The lines are in
``runs/excerpts/release_1_0_1.repeat_ad30fc8.txt``.

Items of the review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 32 24

   * - Item
     - Failing case
     - Fix
     - Run that covers it
   * - Bench at another core period
     - At a clk period of 0.909 ns the ``race`` test reached 30 of the 32
       offsets of the block-start pattern and failed, because it assumed a
       cfg_clk edge every four core cycles.
     - The sweep aims each commit from where the previous request landed,
       seen at ``cfg_ack``, and the measured clk period. No other part of
       the bench assumed the ratio (run record Testbench at other core periods).
     - ``make bench-periods`` at 1a0bddb, six runs through sign-off at
       1.0, 0.909 and 0.8 ns, every one reaching all 32 offsets. CI runs the
       four away from 1.0 ns.
   * - Mutants on one draw
     - Two further draws per level (``--seed 2`` and ``3``). The tile's
       seed 2 draw failed at 25 of 30.
     - Three new bench phases (a commit at once after a core reset, a
       configuration reset under an acknowledge, a lagging tile). The
       other survivors cannot be reached from the ports, with reasons
       (run record Mutant survivors of three draws at each level).
     - All six draws pass at 1a0bddb: the default draws in this release's
       run, the four others beside it
       (``runs/excerpts/release_1_0_1.mutant_draws.txt``).
   * - Hand-off constraints
     - The hand-off SDC sourced the sign-off's procedure file, so another
       timer stopped at the first port delay.
     - ``make handoff`` writes one SDC for each level, mode and corner with
       the reference register of every port budget resolved
       (Constraints in the integration notes).
     - ``check-handoff-sdc`` in ``make signoff``: 12 files read alone, 3,990 port
       slacks equal to those under the block's own SDC (bound 0.1 ps),
       and the block's own SDC refused
   * - DRC on one sample
     - The deck ran on 36 of the tile's 81 windows and 185 of the top's
       924, one draw each.
     - Further draws of the sign-off's own DRC on both ECO layouts, and a
       count of the windows judged from the window files
       (``scripts/drc_windows.py``).
     - Ten draws of the tile and twenty-one of the top on the layouts of
       release 1.0, which this release keeps, on seeds ranked by the
       windows that stopped runs cut: 74 of 81 windows (91.4%) and 837
       of 924 (90.6%), no marker (DRC windows judged over several
       draws).
   * - Start during a fetch
     - Shown only by a checker outside the project, run once
     - The assertion ``a_start_on_idle_tile`` in tile_ctrl, with no logic
       change (run record Start of a fetching tile, as an assertion)
     - Every bench run of this release. Both synthesized netlists equal
       those of release 1.0 byte for byte.
   * - Tool name in the views
     - The first line of every committed view was the layout tool's stamp.
     - The view rules replace it with a line naming the database, script
       and make target.
     - ``[[rebuilt]]`` of both ECO configurations in this release's run
       passed on the new lines.

What failed or went unchecked
-----------------------------

- DRC judged 91.4% of the tile's die and 90.6% of the top's over all
  counted draws, not the whole of either. The draws never take the windows
  over the tile's memory, and take those inside the tiles of the top less
  often than the others (449 of 512 against 388 of 412). The draws ran
  beside the release run, not inside ``make signoff``, which runs the
  default draw of each level only; the last six of the top ran in a later
  session on layouts built again, byte for byte the same. A run of the
  flow's deck over the whole tile did not finish and gives no result. The
  chip's own DRC should cover the rest.
- The continuous integration service failed on the work handed in with
  this release (no pytest in its ``python3``); the fix at 3236a87 passed on a fresh clone
  here, and the service has not yet run it.
- Mutant survivors that no sequence at the top's ports can reach remain in
  every draw, with reasons. Mutant 10 of the top's second draw rests on an
  argument and a probe, not on a proof.
- The further mutant draws ran beside the release run at its commit, not
  inside ``make signoff``, which repeats only the default draw at each
  level.
- The gate-level runs of the sign-off ran the new bench phases in this
  release's run only through the sign-off's gatesim check, at 1.0 ns. The
  bench at 0.909 and 0.8 ns ran on the RTL.
- Memory figures remain estimates, and ASAP7 has no LVS deck or antenna
  rules.
