"""Cycle models of the Gannat-CPR units."""
