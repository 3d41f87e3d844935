=========================
Genova-SRS documentation
=========================

Genova-SRS is the uplink SRS beam-measurement engine of one 200 MHz carrier
of a 5G mmWave baseband, built on ASAP7 for 850 MHz. Its documents are
listed in the following table.

====================================================  ==============================================
Document                                              Contents
====================================================  ==============================================
`Genova-SRS specification <spec.rst>`_                datapath, floorplan, clocks, grid, margins and
                                                      the late change
`Genova-SRS interface <interface.rst>`_               ports, registers, record formats and the
                                                      outcome of every conflict
`Genova-SRS timing constraints <constraints.rst>`_    clocks, port budgets and exceptions by level
                                                      and mode
`Genova-SRS verification <verification.rst>`_         testbench, reference model and runs
`Genova-SRS integration notes <integration.rst>`_     hand-off views, pins, supply, clocks and scan
                                                      for the chip
`Genova-SRS design review <design_review.rst>`_       review findings, fixes and the tests that
                                                      cover them
`Genova-SRS design checks <checks.rst>`_              the project's own checks of reset state, scan
                                                      chains and implementation targets
`Genova-SRS stale-entry restart ECO <eco.rst>`_       the late change, its patch, ECO stage and
                                                      sign-off
====================================================  ==============================================
