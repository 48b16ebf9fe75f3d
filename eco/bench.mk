# Release 1.1 bench on the patched copies
