Runs
====

One row per run of the layout flow that decided something. Slack figures are at the slow corner
(ss_100C_1v60) in mode func unless a column says otherwise. Area is standard-cell area after the
stage named, in um2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial placement, 50 um channels
     - 6cedb44
     - trial global route
     - +0.48
     - 0
     - +0.63 (placement, slow)
     - 757
     - not routed
     - 181,887 at synthesis
     - :doc:`trial_placement`
   * - 100 um channels, stock layer adjustments
     - ae59fc5 (flow of that commit before its final settings)
     - global route
     - not timed
     - not timed
     - not timed
     - 79 (met1 46, met3 31)
     - not routed
     - about 227,000
     - :doc:`routed_layout`
   * - density band under the macro row, small layer adjustments (sign-off outs so-1 to so-7)
     - ae59fc5
     - GDS
     - +0.824
     - 0
     - +0.110 (ff)
     - 0
     - 0 router markers
     - 226,890
     - :doc:`routed_layout`
   * - first whole sign-off run
     - ae59fc5
     - sign-off
     - +0.824
     - 0
     - +0.110 (ff)
     - 0
     - 17 (npc.2)
     - 226,885
     - :doc:`signoff_1`
   * - second whole sign-off run, and2_0 barred
     - f20377b
     - sign-off, SIGNOFF PASS
     - +1.277
     - 0
     - +0.110 (ff)
     - 0
     - 0
     - 229,623
     - :doc:`signoff_2`
   * - make signoff, clean clone
     - 168c378
     - sign-off, SIGNOFF PASS
     - +1.277
     - 0
     - +0.110 (ff)
     - 0
     - 0
     - 229,623
     - :doc:`make_signoff_clean`
   * - two rows of unturned macros, 60 um band (bands of 20 to 90 um tried)
     - ead7b44 and the two-row floorplan scripts (not kept)
     - trial global route
     - +0.50
     - 0
     - not timed
     - 2 (met1)
     - not routed
     - 237,325 with taps, utilization 19.3%
     - :doc:`utilization_two_rows`
