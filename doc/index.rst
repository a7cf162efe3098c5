LAIWU-IVE documents
===================

LAIWU-IVE is an implied-volatility quote engine, one flat ASAP7 block at 900 MHz with 12 SRAMs, of
which the chip carries four instances.

=========================== ===========================================================================
Document                    Contents
=========================== ===========================================================================
`LAIWU-IVE specification`_  the plan: data flow, arithmetic, accuracy, units, register ring, clocks and
                            resets, timing budgets, floorplan and the final revision
`LAIWU-IVE interface`_      ports, quote and result words, ring frames, registers, resets and the
                            outcome wherever requests meet
`LAIWU-IVE design review`_  failing cases found in the plan, their fixes and the tests that cover them
`LAIWU-IVE integration`_    instances, port budgets, clocks, resets, scan, supplies, hand-off views and
                            how to load the block
`Cell estimates`_           the decap cells' capacitance and leakage and the spare flops' clock power,
                            from the kit's netlists, models and Liberty (generated)
=========================== ===========================================================================

.. _LAIWU-IVE specification: specification.html
.. _LAIWU-IVE interface: interface.html
.. _LAIWU-IVE design review: design_review.html
.. _LAIWU-IVE integration: integration.html
.. _Cell estimates: cell_estimates.html
