Sign-off on the second pass before routing
==========================================

The checks of `signoff run` that need no routed wires were run on the global
route of the second pass (RTL of commit fdba145), with that database and its
synthesized netlist standing in for the final ones, in a clone of commit
cf2e825, on 4 jobs:

::

   signoff run signoff/ultx.toml --only lock,size,structure,crossings,equiv,rtl,gatesim,macros,grid,power,ir -j 4

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - grid
     - pass, 7 of 7 (both supplies fed, nothing cut off)
     - 51 s
   * - size
     - pass, 92,874 cells with buffers and ties aside (at most 150,000)
     - 58 s
   * - macros
     - pass, 11 of 11
     - 65 s
   * - structure
     - pass, 6 of 6
     - 67 s
   * - equiv
     - pass, every register, output and macro input of the netlist proved
       equal to the synthesized netlist
     - 171 s
   * - crossings
     - fail, 85 crossings without an entry
     - 176 s
   * - gatesim
     - pass, 22 of 22 (every bench run on the netlist from four start states)
     - 2,454 s
   * - rtl
     - fail, 7,756 of 15,210 registers and 1,676 of 1,818 macro inputs not
       proved equal to the RTL
     - 2,390 s
   * - power, ir
     - error, no routed net to extract (expected before routing)
     - 1,184 s

The crossings were the two reset pins into their synchronizers, the
bridge's request and acknowledge, and the bridge's held access and read
data. signoff/ultx.toml lists them since commit a8f2c57, and the check then
passes 7 of 7 items on the same netlist.

The rtl check matched no partner for 502 registers of the RTL and 422 of the
netlist:

::

   note: 502 registers of the RTL have no partner: tab_addr[5], tab_addr[4], tab_addr[3], tab_addr[2], tab_addr[1] and 497 more
   note: 422 registers of the final netlist have no partner: _147948_, _147949_, _157240_, _157241_, _157242_ and 417 more

Synthesis leaves some flops with generated names (_147948_ is a
DFFHQNx1 on the input stage's gated clock), so those registers enter the
comparison as free inputs and every next state that reads them differs.
Since equiv proves the netlist equal to the synthesized netlist, and
gatesim passes every bench run on it, the misses point at register names
rather than at the logic. The fix is in synthesis (keep each flop's name
from its output wire before mapping), which reruns the whole flow.

Not run here: the checks that need routing (routing, antenna, drc, lvs,
parasitics, slack, clocks, electrical, corners, power, ir), and those that
CI runs (design, bench, coverage, mutants).
