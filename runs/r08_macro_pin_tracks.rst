=====================================================
Run r08: first detailed route and macro pin tracks
=====================================================

The r07 database was taken through ``make groute route THREADS=8``. Global
routing had no overflow, and the repair after it left setup at -4.8 ps and
hold at +1.8 ps on global-route parasitics. Detailed routing stopped in its
first pass, about eight minutes in:

.. code-block:: text

   [WARNING DRT-0419] No routing tracks pass through the center of Term g_bank\[7\].u_bank.u_table.u_macro/rd_out[9]
   [WARNING DRT-0419] message limit (1000) reached. This message will no longer print.
   Failed to find a path between pin g_bank\[15\].u_bank.u_table.u_macro/wd_in[17] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net g_bank\[15\].u_bank.macro_write_data\[17\] in worker of routeBox ( 199500 151620 ) ( 203490 155610 ).

Every bank pin was off the M4 track grid, and 22 pins of banks 2, 7, 10
and 15 found no path at all. These four banks face the most crowded
channels: between the first and second pair of banks, and between the array
and the free-list column.

Cause
=====

The macro pins are 24 nm squares on M4 with a pitch of 288 nm, and the
router enters one only along an M4 track through its centre. The M4 tracks
run every 48 nm from 12 nm, and a pin centre lies 60 nm above its macro's
origin, so a macro's origin must be a multiple of 48 nm. The macros were
placed on row boundaries (270 nm), which meet that only every eighth row.

.. list-table::
   :header-rows: 1

   * - Macros
     - Origin y before (nm)
     - Pin centre off its track (nm)
     - Origin y after (nm)
   * - Banks 0 to 7
     - 85,590
     - 6
     - 85,584
   * - Banks 8 to 15
     - 127,710
     - 30
     - 127,680
   * - Register files
     - 34,830 to 136,080
     - 0 to 42
     - 34,800 to 136,080

Fix
===

The macro script now lowers each macro by less than one track pitch, so
that the centre of its first M4 signal pin lies on a track, which puts every
pin on one. The flow was run again from the floorplan.
