Stricter antenna check
======================

Sign-off's antenna check reads the router's view, which has no gate area for
the SRAM inputs, and the kit's ``antenna.drc`` credits a gate with any diode on
its net. ``make antenna-strict`` writes a copy of the kit's deck into the build
folder that credits a diode only where its area exceeds 0.16 um2, runs it on
the final GDS and fails on any marker whose ratio cannot be read or exceeds
220, the ratio that *signoff help closing* allows to stand against the limit
of 200.

.. list-table::
   :header-rows: 1

   * - Run
     - Markers
     - Worst cumulative ratio
     - Result
   * - ``release`` (53ff194)
     - 0
     - none over 200
     - pass, 32 minutes
   * - ``release1.0`` (6d5a76e)
     - 50, the same 10 gates at Metal3 to TopMetal2
     - 209.1 (Metal1 to Metal3, mostly Metal3)
     - pass, about 30 minutes
   * - ``trial11`` GDS (2691005), layout equal to run ``release1.1``'s
     - none written
     - none read
     - fail after 55 minutes: no report
   * - ``release1.1`` GDS (6a91b0a target)
     - not finished
     - not read
     - ended unfinished at 05:51 with run ``release1.1``
   * - ``release1.1`` GDS again, run ``ant11`` (b66585d target)
     - 8, all on one gate at Metal4 to TopMetal2
     - 201.1 (Metal1 to Metal4, 172.9 of it on Metal4)
     - pass, 57 minutes beside the release run
   * - ``rel11`` GDS, the release (b66585d), run ``ant_rel11``
     - 8, the same gate
     - 201.1 (Metal1 to Metal4)
     - pass, 49 minutes beside that run's sign-off
   * - ``rel12`` GDS, the release run of release 1.1 (9b9a7d5), run ``ant12``
     - 8, the same gate
     - 201.1 (Metal1 to Metal4)
     - pass, 62 minutes beside the release run's sign-off
   * - ``rel18`` GDS (f69861a), run ``ant18``
     - 0
     - none over 200
     - pass, 1482 s beside that run's sign-off
   * - ``rel19`` GDS, the release run of release 1.3 (67998f8), run ``ant19``
     - 14, on two gates at Metal3 to TopMetal2
     - 200.6 (Metal1 to Metal3, 198.4 of it on Metal3)
     - pass, 1553 s beside the release run's sign-off
   * - ``rel20`` GDS, the release run of release 1.4 (68b7ebb), run ``ant20``
     - 14, the same two gates
     - 200.6
     - pass, 1304 s beside the release run's sign-off

The ten gates of run ``release1.0`` have no diode of their own and stand
between 200 and 220, so nothing was repaired. The check was seen to fail on a
marker database with one marker and no readable ratio, and on a truncated
database.

At 2691005 the target passed the report path relative to the checkout. The
deck resolves a relative report path against the GDS's folder, so on run
``trial11``'s GDS it ran all its rules and then could not write its report:

.. code-block:: text

   ERROR: RuntimeError: Unable to open file: /var/cache/tailorbird/build/flow/final//build/flow/antenna/antenna.lyrdb
   antenna-strict: FAIL cannot read build/flow/antenna/antenna.lyrdb: [Errno 2] No such file or directory

KLayout still exited with 0, and the target failed on the missing report, as
it should. Since 6a91b0a both paths are absolute.

Run ``ant11`` read the GDS of run ``release1.1`` (2691005), whose final
database and DEF are byte for byte those of run ``rel11`` (b66585d), and run
``ant_rel11`` read run ``rel11``'s own GDS. Both wrote the same eight markers
and passed, and so did run ``ant12`` on the GDS of the release run ``rel12``:
its marker database holds the same categories, values and positions as run
``ant_rel11``'s. The markers lie on two gate shapes of the
input of one hold buffer, ``hold10292`` (``sg13g2_dlygate4sd3_1``, net
``u_core.g_colour[0].u_lattice_read.ram_write_data[64]``), each reported at
Metal4, Metal5, TopMetal1 and TopMetal2 with the same cumulative ratio:

.. code-block:: text

   antenna-strict: Ant.b_Metal4 2 markers
   antenna-strict: Ant.b_Metal5 2 markers
   antenna-strict: Ant.b_TopMetal1 2 markers
   antenna-strict: Ant.b_TopMetal2 2 markers
   antenna-strict: 8 markers, 0 beyond a ratio of 220 or unread
   antenna-strict: PASS

The gate has no diode of its own (``has_diode`` 0) and stands at 201.1, under
the 220 that may stand, so nothing was repaired.

Run ``ant17`` read the GDS of the release run ``rel17`` (00ca25f) in 3326 s,
beside that run's sign-off, and passed with the same eight markers: its marker
database holds the same categories, polygons and values as run ``ant12``'s,
compared item by item with the values sorted.

Run ``ant19`` read the GDS of the release run ``rel19`` (67998f8) and passed
with 14 markers: two gates near (1775, 2084) um and (2035, 2100) um, each
marked at Metal3 and on every layer above it, with no diode of their own
(``has_diode`` 0) and a cumulative ratio of 200.6, under the 220 that may
stand. Nothing was repaired. Run ``ant18``'s GDS, the layout before the
placement change of 67998f8, had no marker.
