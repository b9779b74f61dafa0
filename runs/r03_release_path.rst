======================================================
Run r03: release engine path and tie nets at placement
======================================================

The RTL of the work tree on top of 7d4e616, with the release engine being
rewritten, was taken through ``make flow-ci``. The flow's checks passed
(CI PASS, CHECK PASS) and setup failed by 400 ps.

Timing
======

Every endpoint within 100 ps of failing, grouped by the units at both ends:

.. code-block:: text

   start -> end            wns (ps)  < 100 ps  worst path
   seq_cmd -> seq_cmd        -399.8       743  u_seq_cmd.u_release.slot_read[1]$_SDFFE_PN0P_/QN -> u_seq_cmd.u_release.slot_mask[14]$_DFFE_PP_/D
   seq_cmd -> bank           -250.7        16  u_seq_cmd.u_release.slot_read[1]$_SDFFE_PN0P_/QN -> g_bank[8].u_bank.ret_valid$_SDFFE_PN0P_/D
   seq_cmd -> top            -127.1         2  u_seq_cmd.u_release.slot_read[1]$_SDFFE_PN0P_/QN -> pop_request$_SDFF_PN0_/D
   cfg -> cfg                 -31.0        68  u_cfg.counter_clear$_SDFF_PN0_/QN -> u_cfg.counter[31]$_SDFF_PN0_/D

The worst path runs from ``slot_read`` through 35 cells (1,581 ps of arrival
against 1,181 ps required), all of it logic depth with short wires, so
placement cannot recover it. It is a matter for the release engine's RTL.
The configuration counters miss by 31 ps on the carry into bit 31 after the
clear.

Tie nets
========

Synthesis maps constants through one tie cell of each kind. The high tie
drove the SETN pins of the handshake flops across the die with slews up to
10.9 ns:

.. code-block:: text

   copy_valid$_DFFE_PN0P_/SETN           320.00 10852.09 -10532.09 (VIOLATED)

The placement script now runs repair_tie_fanout after the stitch, which gave
94 high and 54 low ties beside their loads on the r01 database.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - Synthesized cells
     - 45,654
     - 49,286
   * - Scan flops
     - 9,158
     - 9,736
   * - Standard cells after repair (no taps)
     - 46,379
     - 51,213
   * - Cell area after repair
     - 7,114 um2
     - 7,752 um2
   * - Core, aspect
     - 241.5 x 176.9 um, 1.365
     - 241.5 x 181.4 um, 1.331
   * - Setup WNS / TNS at SS
     - +10.6 ps / 0
     - -399.8 ps / -168,428 ps
   * - Hold WNS, ideal clocks
     - -8.3 ps
     - -8.4 ps
   * - Global route overflow
     - 0
     - 0
   * - SLVT share after repair
     - 4.0%
     - 4.2%

The tie fan-out repair was not yet in either run.
