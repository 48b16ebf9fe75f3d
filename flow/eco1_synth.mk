# Release 1.1 synthesis of the patched RTL and the netlist patch
