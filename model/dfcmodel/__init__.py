"""Bit-exact model of the uplink Doppler compensator."""
