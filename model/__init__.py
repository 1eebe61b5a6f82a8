"""Abeam-CAL reference model"""
