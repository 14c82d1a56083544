# Nets whose wires the release 1.2 ECO takes off besides those it touches, one a line
# The detailed router needs them for pin access (DRT-1231); none so far.
