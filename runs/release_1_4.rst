Release 1.4
===========

Release 1.4 adds a bench check, a flow gate and document corrections to
release 1.3, with the same RTL and layout. Its release run, ``rel20``, is a
clean clone built at eight threads with an empty ``HOME``.

Run ``rel20``
-------------

The clone was made at 9412d1b with an empty build folder, and ``make final
views`` ran every stage from synthesis, from 16:48 to 17:56. The flow scripts
at 9412d1b differ from those of 67998f8 in comments only, in
``flow/route_procs.tcl`` and ``flow/backend.mk``. The clone then moved to
68b7ebb, which adds the bench check, the ECO gate and documents, none of them
an input of a flow stage, and ``make signoff SIGNOFF_FLAGS=--record`` found
every stage current and ran sign-off and the project checks from 17:56 to
18:39.

The stages took: synthesis 21 s, placement 66 s, clock trees 246 s, global
route 369 s, detailed route 1280 s, the balance passes 175 and 164 s, the
three repair rounds 639, 216 and 221 s, and fill 215 s.

The final DEF and netlist are byte for byte those of run ``rel19``, and the
GDS differs only in the dates of its library and structure records (606
records, compared with the dates cleared). The stage-by-stage figures of
*Release 1.3* therefore hold for this layout too.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ended with ``signoff: every part
passed``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2130 s
   SIGNOFF PASS tailorbird: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   eco gate: eco_third at slow, setup 0.045 ns, hold 0.189 ns, output registers spread 28 ps
   eco gate: eco_third at typ, setup 1.571 ns, hold 0.136 ns, output registers spread 26 ps
   eco gate: eco_third at fast, setup 2.359 ns, hold 0.043 ns, output registers spread 24 ps
   eco gate: PASS eco_third at slow, typ, fast
   signoff: every part passed

Every figure that the README, the integration guide and ``runs/signoff.csv``
carry came out as in run ``rel19``: the record's 18 figures byte for byte,
the status table, the board and credit tables and the grid report's tables.
The bench's ``reset_pix_alone`` run, now with its reset check, reported the
fall on ``u_lat_g0`` and ``u_lat_g1``, and ``mutants`` caught 29 of 30 over
all modules and 17 of 20 in control, with the same survivors.

The release bars, ``signoff run signoff/tailorbird.toml --release --out
build/signoff/release -j 8`` on the same build, ran from 18:46 to 19:05
and gave SIGNOFF PASS with 30 checks, ``record`` 20 of 20 among them. At
this size the release bars leave out the kit's extra DRC rules, which the
run's own sign-off had passed.

``make antenna-strict`` on the GDS (run ``ant20``) passed with 14 markers on
the two gates of run ``ant19``, every line of its report as in that run, in
1304 s beside sign-off. The drop maps and the layout picture drawn again from
this build are byte for byte the committed ones.

Not run
-------

The timing figures rest on the kit's Liberty at three corners with 5% OCV;
power and drop rest on the SRAMs' typical Liberty and zero-delay activity
and are estimates, as for release 1.3.
