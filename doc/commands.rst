Eranthis-KVC commands
=====================

The table gives every make target and script of the project with what it does, and the README lists the few that a normal build needs.

=========================================  ==========================================================================
command                                    what it does
=========================================  ==========================================================================
``make test``                              the CI suite in six chains, at most four side by side: kvc's synthesis, placement, equivalence of the placed netlist, early sign-off, floorplan check and the ECO's register proof with its failing case; the readback bench with its mutants; kvc_compact's placement, early sign-off, floorplan and spare checks with their failing cases; kvc's bench with mutants and coverage, A1's bench and the committed LEFs' pins; kvc_fast's placement, early sign-off and floorplan check; and kvc_wide's bench, placement and early sign-off
``make synth``                             synthesis at SS, with the cell count by unit and the SLVT share
``make route gds views``                   the layout from floorplan to GDS, and the LEF and the SS, TT and FF timing views
``make update-views``                      the committed copies of the LEF and timing views under views/, after a change that moves them
``make signoff``                           every stage from a clean checkout, the whole sign-off run of kvc, kvc_eco, kvc_fast, kvc_compact, kvc_compact_a1 and kvc_wide, the project's own checks on each, ``compare-pins`` and ``pin-order``
``make hold-census``                       hold-repair cells of each layout stage, by the stage that inserted them and the kind of end they protect
``make hold-anatomy``                      hold before repair on the saved clock tree, each end's slack taken apart
``make handoff``                           the integration package in build/handoff/kvc/ with its manifest, its arrival check and the package timing check (needs strace)
``make handoff-bad``                       the arrival check on a damaged package and the package timing check on three damaged constraint files, each of which must fail
``make handoff-signoff-spef``              a measurement after ``make signoff``: the package timed with sign-off's parasitics in place of its own
``make eco-registers``                     release 1.2: the registers that the patched RTL changes, proved register by register (``eco-registers-bad`` must fail)
``make eco-layout eco-gds``                release 1.2: the ECO and its repair on kvc's routed database, with its changed cells and rerouted nets, and the GDS of kvc_eco
``make signoff-eco``                       release 1.2: sign-off of kvc_eco, the own checks on it, and ``eco-paths``, the worst paths through the patch
``make eco-bench``                         release 1.2: the patched bench with sign-off's bench, coverage and mutant checks
``make eco-mutants``                       release 1.2: the 16 mutants of the readback logic, each of which the patched bench must catch
``make eco-scope-bad``                     release 1.2: the ECO stage with a short list of registers, which must fail
``make eco-handoff``                       release 1.2: views and package of kvc_eco in build/kvc_eco/handoff/kvc/ (``eco-handoff-bad`` and ``eco-update-views`` as for kvc)
``make eco-readme-picture``                release 1.2: the marked picture of kvc_eco in doc/
``make fast-synth``                        release 1.3: synthesis of kvc_fast at SS for the 800 ps clock
``make fast-place``                        release 1.3: floorplan and placement of kvc_fast in kvc's outline and pin places
``make fast-route fast-gds fast-views``    release 1.3: the layout of kvc_fast to GDS, and its LEF and timing views
``make fast-early``                        release 1.3: early sign-off (``fast-check-floorplan``: the floorplan and scan check) on kvc_fast's placement (any target runs for kvc_fast as ``make fast-TARGET``)
``make fast-signoff``                      release 1.3: the whole sign-off of kvc_fast and the project's own checks on it
``make fast-handoff``                      release 1.3: the package of kvc_fast in build/kvc_fast/handoff/kvc/, with its constraints as kvc_fast_func.sdc and kvc_fast_shift.sdc (``fast-handoff-bad`` as for kvc)
``make compare-pins``                      release 1.3: kvc_fast's LEF against kvc's, pin by pin (``compare-pins-bad`` must fail)
``make compact-synth``                      release 1.4: synthesis of kvc_compact, from the readback ECO's patched copy of the sources
``make compact-place``                      release 1.4: floorplan and placement of kvc_compact in its die of 109.512 by 164.268 um
``make compact-global-route``               release 1.4: through global routing and its repair, where a layout is judged before detailed routing
``make compact-route-power``                release 1.4: power and energy per token-head at global route, TT, with the workload's activity (``route-power`` for kvc)
``make compact-lane-figures``               release 1.5: where kvc_compact's lanes stand, and its read-data and lane-to-tree nets on the global routes (``LANES_STAGE`` names another stage, ``LANES_ROUTES=none`` before routing)
``make compact-route compact-gds``          release 1.4: the layout of kvc_compact to GDS (``compact-views``, ``compact-update-views``)
``make compact-early``                      release 1.4: early sign-off on kvc_compact's placement
``make compact-check-floorplan``            release 1.4: the floorplan and scan check with the compact's die and utilization (``compact-check-floorplan-damaged`` must fail)
``make compact-check-spares``               release 1.5: the spare-cell groups of kvc_compact on its placed database, their mix, ties, flops on the chains, spacing and places (``compact-check-spares-routed`` on the routed one, ``compact-check-spares-bad`` must fail)
``make compact-signoff``                    release 1.4: the whole sign-off of kvc_compact and the project's own checks on it
``make compact-handoff``                    release 1.4: the package of kvc_compact in build/kvc_compact/handoff/kvc/ (``compact-handoff-bad`` must fail)
``make pin-order``                          release 1.4: kvc_compact's LEF against kvc's by edge, order and layer, no pin beside a macro (``pin-order-bad`` must fail)
``make compact-hold-census``                release 1.4: the hold-repair cells of kvc_compact by stage and kind of end
``scripts/drc_windows.py DIR...``           release 1.5: how many of the die's 10 um windows the DRC draws in sign-off's folders covered, alone and together
``make a1-src a1-synth``                   release 1.6: revision A1's sources, the compact's with eco/ring_low_rtl.patch and eco/ring_low_tb.patch, and their synthesis with the compact's settings
``make a1-bench``                          release 1.6: A1's bench with sign-off's checks on the sources (in CI)
``make a1-estimate``                       release 1.6: the fix's slack on placement estimates, A0 against A0 with the fix's netlist change, at SS and FF
``make a1-layout a1-gds``                  release 1.6: the ECO stage on A0's routed database (the netlist change, the scratch routes, the splice and the router's check) and A1's GDS
``make a1-spares``                         release 1.6: the spare cells that A1 uses and leaves, by group (``a1-spares-bad`` must fail)
``make a1-changed-layers``                 release 1.6: the masks that differ between A0's GDS and A1's, and the die's windows that hold a change
``make a1-drc-windows``                    release 1.6: each changed window with the DRC draws that covered it (``A1_DRC_DRAWS`` names the draws' folders)
``make a1-equiv``                          release 1.6: the project's proof of A1's routed netlist against A1's RTL
``make a1-signoff``                        release 1.6: the whole sign-off of kvc_compact_a1, the project's own checks on it and ``a1-equiv``
``make a1-handoff``                        release 1.6: the package of kvc_compact_a1 in build/kvc_compact_a1/handoff/kvc/ (``a1-handoff-bad``, ``a1-update-views``)
``make a1-picture a1-readme-picture``      release 1.6: A1's layout with the fix's new wires drawn over it, and its copy in doc/
``make a1-fault-tie a1-fault-resized``     release 1.6: the wrong layouts of two of sign-off's faults, written where sign-off reads A1's layout
``make wide-src wide-TARGET``              release 1.7: kvc_wide's sources, A1's with wide/kvc_wide_rtl.patch, wide/kvc_wide_tb.patch and the wide wrapper, and TARGET in kvc_wide's build (``wide-synth``, ``wide-place``, ``wide-route``, ``wide-gds``, ``wide-views``)
``make wide-bench``                        release 1.7: kvc_wide's bench with sign-off's checks on the sources (in CI)
``make wide-bench-lanes8``                 release 1.7: every kvc_wide bench run at LANES = 8 (scripts/run_lanes8_wide.sh)
``make wide-lane-figures``                 release 1.7: read-data and lane-to-tree lengths and the lanes' places (``LANES_STAGE``, ``LANES_ROUTES``)
``make wide-congestion-map``               release 1.7: gcell usage of a fresh global route of a saved stage, at the codebook's pin edges, with a picture
``make wide-hold-census``                  release 1.7: kvc_wide's hold-repair cells by stage and kind of end
``make wide-signoff``                      release 1.7: the whole sign-off of kvc_wide and the project's own checks on it
``make wide-handoff``                      release 1.7: the package of kvc_wide in build/kvc_wide/handoff/kvc/ (``wide-handoff-bad``, ``wide-update-views``)
``scripts/compare_views.py A B [PS]``      release 1.6: the ports whose timing differs between two Liberty views by more than the tolerance
``make stage-slacks``                      each pipeline stage's worst setup slack at SS on the routed database (``STAGES_SDC`` names other constraints)
``make model``                             the Murphi models of the paging protocol (outside CI; needs the rumur package)
``scripts/run_lanes8.sh``                  the bench at the other legal lane count, 8
=========================================  ==========================================================================
