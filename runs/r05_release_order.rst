==============================================
Run r05: release order change misses the clock
==============================================

Commit 0a751cc, which frees a word's pages only after the zero write, was
taken through ``make flow-ci`` in the project's build folder (11 min 44 s
from synthesis). The flow's checks passed (CI PASS, CHECK PASS), and setup
missed the clock in the command unit.

.. code-block:: text

   start -> end            wns (ps)  < 100 ps  worst path
   seq_cmd -> seq_cmd        -336.0       711  u_seq_cmd.u_release.slot_bank[4]$_DFFE_PP_/QN -> u_seq_cmd.u_grow.run_entries[22]$_DFFE_PP_/D
   seq_cmd -> bank           -128.5        16  u_seq_cmd.u_release.slot_bank[4]$_DFFE_PP_/QN -> g_bank[15].u_bank.ret_valid$_SDFFE_PN0P_/D
   seq_cmd -> top             -29.2         3  u_seq_cmd.u_release.slot_bank[4]$_DFFE_PP_/QN -> pop_request$_SDFF_PN0_/D

The worst path starts at the release engine's bank slot register, passes
27 cells (OR5, AND5 and AO222 among them) and ends in the grow engine's run
entries, 1,523 ps of arrival against 1,187 ps required. Every other unit
keeps at least 42 ps. The path is logic depth, so the fix is a register in
the release-to-grow decision or a shallower decode in the RTL, not a
placement setting.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04 (7d4e616)
     - r05 (0a751cc)
   * - Synthesized cells (with macros)
     - 45,863
     - 49,345
   * - Scan flops
     - 9,158
     - 9,616
   * - Standard cells after placement (no taps)
     - 46,442
     - 51,310
   * - Setup WNS / TNS at SS
     - +21.3 ps / 0
     - -336.0 ps / -130,251 ps
   * - Hold WNS, ideal clocks
     - -8.3 ps
     - -8.1 ps
   * - Global route overflow
     - 0
     - 0
   * - Core, aspect
     - 241.5 x 176.9 um, 1.365
     - 241.5 x 181.2 um, 1.333
   * - Max-slew violations
     - 1
     - 0
