Functional ECOs
===============

A change of function that is asked for as an ECO is made on the routed database of the frozen release. The frozen
RTL, bench, vectors, constraints and layout scripts stay as they are, so that make rebuilds that database, and the
change is kept in this folder until the next release takes it into its base. Between releases the folder holds no
change, and every ``make eco-*`` target then stops with a message that names the missing files.

A change puts these files here, together with its sign-off configuration.

==================================  ==============================================================================
File                                Contents
==================================  ==============================================================================
``eco/rtl.patch``                   The RTL change, as a patch of ``rtl/`` that ``patch -p1`` applies from the
                                    checkout's root
``eco/test.patch``                  The model, vector writer, bench and vector changes, as a patch of ``model/``,
                                    ``tb/`` and ``tests/cases/``
``eco/design.json``                 The design file of the patched copy, with every source, bench file, vector
                                    folder and run under ``build/eco-src/``
``eco/registers.txt``               The register pins whose next state or enable the patch changes, one
                                    ``instance pin`` a line, with the names that synthesis gives the flops and
                                    clock gates
``signoff/ldpc_decoder_eco.toml``   The ECO's sign-off configuration: the same locked limits and shared settings as
                                    the block's, the patched design file, the ECO's synthesis netlist, DEF and GDS
                                    under ``build/``, a ``[frozen]`` table that starts from the frozen release's
                                    final DEF, and goals on the cells and nets that the ECO may touch
==================================  ==============================================================================

The make targets then run the ECO.

=========================  ==========================================================================================
Target                     What it does
=========================  ==========================================================================================
``make eco-src``           Copies the frozen sources to ``eco-src/`` in the build folder and applies both patches
``make eco-bench``         Runs the sign-off command's lock, design, bench, coverage and mutant checks on the copy
``make eco-synth``         Synthesizes the patched RTL with the script and settings of the frozen synthesis
``make eco-layout``        Takes the cones of the listed registers from the patched netlist, places and repairs
                           them in the frozen release's final database with every other cell held, and routes only
                           the changed nets
``make eco-gds``           Writes the GDS of the ECO's layout
``make eco-checks``        Runs the project's own layout checks on the ECO's layout
``make eco-views``         Writes the hand-off views of the ECO's layout
``make eco-signoff``       Runs the own checks and the whole sign-off of the ECO's configuration
``make eco-image``         Draws the new cells and rerouted nets on the layout, for the change's run record
=========================  ==========================================================================================

The sign-off configuration names its outputs under ``build/``, so a sign-off run of the ECO reads the default build
folder. While a change is here, ``make eco-bench`` belongs in ``make ci``, and ``make eco-signoff`` and ``make
eco-views`` in ``make signoff`` and ``make views``, as they were for the sequence restart of release 1.5 (run record
eco-01). When the next release takes the change into its base, the patched sources go into ``rtl/``, ``tb/``,
``model/`` and ``tests/cases/``, the patched runs into ``design.json``, and this folder is emptied again.
