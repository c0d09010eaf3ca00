Constraint audit time in the whole sign-off run f6
==================================================

Whole sign-off run f6 (runs/f6_whole_signoff_r5.rst) took 4 hours 50 minutes. About three of them went
into the sign-off command's constraint audit of each mode at SS, one mode after another. Before
the release run, one mode's audit was read to see whether the time goes into the project's constraints
or into the command itself.

What was read
-------------

From the f6 build folder ``build/signoff/full/timing/MODE/SS/``: ``audit.log``, ``audit.log.cmd``,
``audit.tcl``, the effective and audited SDC, the facts file ``audit.tsv`` and the files' time
stamps, for func in full and for shift, capture and mbist by their stamps and row counts only. ``audit.log``
holds nothing but the script's closing line, so the stamps of the files that the audit writes are the
only split of its time.

.. list-table::
   :header-rows: 1

   * - mode at SS
     - audit start
     - audited SDC written
     - facts written (end)
     - whole audit
   * - func
     - 22:20:31
     - 22:34:00
     - 23:12:46
     - 52 min
   * - shift
     - 23:12:47
     - 23:22:43
     - 23:53:12
     - 41 min
   * - capture
     - 23:53:13
     - 00:02:10
     - 00:34:15
     - 41 min
   * - mbist
     - 00:34:16
     - 00:42:43
     - 01:19:33
     - 45 min

The command starts each audit with one thread (``-threads 1``) after the timing of both corners.
Up to the audited SDC (8 to 14 minutes) it loads the libraries, the database and the SS parasitics twice,
sources the project's SDC, times the design once and lists every register data pin (53,727 rows in func).
After that (30 to 38 minutes) it searches paths: between each pair of clocks with up to 10,000,000 paths a group,
from and to every port one port at a time (561 ports in func, before and after the exceptions), for each
exception the paths it covers, and every timed endpoint (65,042 rows in func, 82,291 in shift).

The project's constraints
-------------------------

Each mode's SDC has about 100 lines. It holds one delay, driver and load for each port, and its
exceptions are precise. In func there are 15 exceptions, all read at these lines in the facts file:

- ``set_max_delay`` and ``set_false_path -hold`` from each of the three reset ports (covering 9,329, 344
  and 81 endpoints);
- ``set_false_path -to`` the 16 ``scan_out`` ports (16 endpoints);
- ``set_max_delay`` and ``set_false_path -hold`` between each pair of the clocks ``clk_core``,
  ``clk_fabric`` and ``tck`` that the crossings' schemes need (135, 292, 33 and 2 endpoints).

No exception names a wide wildcard of pins or cells, and none is written pin by pin. The only wildcard,
``scan_out[*]``, is a 16-bit port bus. Nothing in the project's constraints can be made more precise
without changing what they constrain.

Conclusion
----------

The time is the command's own: its path searches, one port at a time and one mode after another, on a flat
design of 196,870 instances. The constraints are left as they are. A whole run of this design should be
planned at about five hours. No check was skipped or cut short to save time.
