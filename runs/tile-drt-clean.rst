tile-drt-clean: detailed route without markers
==============================================

Detailed routing of the global-route database of tile-grt-pin-access, with the
fill placed first, on eight threads. The first pass left 18,727 markers, about
a third fewer than the 27,619 of tile-drt-first, and took 15 minutes against
60 on four threads. The router then cleared them in eight more passes::

  Number of violations = 18727     (first pass)
  Number of violations = 6041
  Number of violations = 5424
  Number of violations = 333
  Number of violations = 18
  Number of violations = 11
  Number of violations = 10
  Number of violations = 10
  Number of violations = 0
  elapsed time = 01:04:29, memory = 10365.10 (MB), peak = 13140.50 (MB)

The gain over tile-drt-first comes from two changes made together, so their
shares are not separated: the guides of tile-grt-pin-access start at the pins'
access points, and M2 and M3 were held back further at global route, which
moved demand to M4 to M6. M2 still carried most of the first pass's markers
(10,387 of 18,727, 5,691 of them end-of-line keep-outs).

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-drt-first
     - tile-drt-clean
   * - Threads
     - 4
     - 8
   * - Markers after the first pass
     - 27,619
     - 18,727
   * - First pass (min)
     - 60
     - 15
   * - Markers at the end
     - stopped
     - 0
   * - Wire length (um)
     - 302,449 after the first pass
     - 311,185
   * - Vias
     - 484,769 after the first pass
     - 484,914
   * - Run time
     - stopped after about 90 minutes
     - 68 minutes

Timing on the extracted routes is taken in the next stage, the repair on
extracted parasitics, and recorded with it.
