"""Bit-exact reference model of the fallow-rm rate matcher."""
