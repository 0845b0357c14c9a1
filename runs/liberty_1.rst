The repair stage's slack against sign-off's: the standard-cell Liberty
======================================================================

The repair stage on the routed block read about 0.2 ns more setup violation than the sign-off run on the
same build: -0.213 ns on 4 endpoints at the end of the stage in ``signoff-10`` where sign-off read
+0.013 ns, and -0.282 ns on 6 in ``signoff-12`` where sign-off read -0.242 ns on 3. The read-back of the
hand-off views gave the same gap (-0.201 ns). This record finds the cause on the final database of
``signoff-11`` and fixes it in the sign-off configuration (runs ``lib-1`` and ``lib-2``).

Cause
-----

The sign-off timing scripts of ``signoff-11`` (``timing/func/slow_1p08V_125C/sta.tcl`` in its output folder)
read the standard-cell Liberty from an installed flow's platform folder, not from the kit. That copy is
revision 0.1.3. The flow and the views read the kit's copy in place
(``libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib``), which is revision 0.1.4. The kit's
release notes for its standard cells (``libs.ref/sg13g2_stdcell/doc/ReleaseNotes.txt``, "Changes for
Release") give 0.1.4 as the current revision: the Liberty models were re-characterized with newer
characterizer and simulator versions, and timing values can differ. The kit's own copy is therefore the
right one. The SRAM Liberty is not a cause. The 256x48 view that sign-off read is the other folder's copy
with one ``max_capacitance`` value rewritten, and its timing tables equal the kit's, and the 256x32 and
256x16 views came from the kit already.

Run ``lib-1`` times the final database of ``signoff-11`` with ``scripts/liberty_slack.tcl`` (func
constraints, slow corner, kit SRAM views) under each standard-cell Liberty and each parasitics file. The
flow's parasitics are the kit's extraction rules at nominal with the slow corner's 1.12 capacitance scale,
as ``flow/scripts/extract.tcl`` writes them.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Revision 0.1.3, sign-off SPEF (ns)
     - Revision 0.1.4, sign-off SPEF (ns)
     - Revision 0.1.4, flow SPEF (ns)
   * - ``harm_phase[31]``
     - +0.0132
     - -0.2006
     - -0.2006
   * - ``harm_phase[30]``
     - +0.0310
     - -0.1781
     - -0.1781
   * - ``harm_phase[29]``
     - +0.0381
     - -0.1699
     - -0.1699
   * - ``base_phase[31]``
     - +0.1557
     - -0.0169
     - -0.0169
   * - ``rm_read[23]``
     - +0.0724
     - +0.0306
     - +0.0306
   * - ``tm_read[32]``
     - +0.1104
     - +0.0588
     - +0.0588
   * - Worst hold
     - +0.4178
     - +0.3792
     - +0.3792

The first column equals the sign-off run's own figure (+0.013229 ns). The parasitics agree to the last
digit on the 20 worst endpoints, so the extraction, the cut resistances, the corner's scale, the SRAM views
and the port constraints are the same on both sides. The whole gap is the Liberty revision. The slow 0.1.4
tables make the long adder path into ``harm_phase`` about 0.21 ns slower, and the map reads about 0.05 ns.

Fix
---

The sign-off configuration now lists the three corners with the kit's standard-cell Liberty in place, and
the 256x48 SRAM with the kit's views (``[[corner]]`` and ``[[macro]]`` in ``signoff/kamacite_ssw.toml``).
Run ``lib-2`` (``signoff run --only parasitics,slack`` on the same build with that configuration) reads::

    fail setup/func/slow_1p08V_125C: -0.20059 ns (at least 0), u_loop_core.u_harmonic_ident.base_phase[1]$_DFFE_PN0P_/Q
         to u_loop_core.u_harmonic_ident.harm_phase[31]$_DFFE_PN0P_/D; 4 of 20316 endpoints miss, by 0.5655 ns in all
    figures: period_ns=7.518 setup_slack_ns=-0.20059 hold_slack_ns=0.099135

Sign-off, the flow and the views now read the same views, and the flow's slack equals sign-off's on the
worst endpoints. Release 1.1 (``signoff-11``) passed only under the older revision. Its four misses are
the adder into ``harm_phase``, which the RTL now forms a cycle ahead (see the plan's map read and phase
sections), and the map reads lose 0.04 to 0.05 ns, which the read registers at the macro pins remove.

Not run
-------

The fast and typical corners were not compared net by net. Run ``lib-2`` read hold at +0.099 ns under the
kit's fast Liberty, against +0.111 ns in ``signoff-11``.
