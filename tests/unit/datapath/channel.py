"""Line-of-sight MIMO channel for the datapath bench.

Streams 0 and 1 share the oscillator of path A, streams 2 and 3 that of
path B. Every stream sees the common carrier offset and phase noise. The two
paths start 2 start_drift apart and drift apart by a differential offset.
Each stream leaks into the other three through complex crosstalk
coefficients. Samples are rounded and saturated to the lane format.
"""

import cmath
import math
import random
from dataclasses import dataclass, field

from model.datapath import TAP_PARTNER, decision_level

SYMBOL_RATE = 80e6


@dataclass
class Channel:
    qam_order: int = 3
    frame_length: int = 2048
    preamble: int = 512
    offset_hz: float = 200e3
    differential_hz: float = 2e3
    phase_noise_rad: float = 0.003
    crosstalk_db: float = -20.0
    previous_crosstalk_db: float = -45.0
    snr_db: float = 36.0
    gain: float = 0.5
    start_phase: float = 0.7
    start_drift: float = 0.0
    seed: int = 1
    pilots: list = field(default_factory=list)

    def __post_init__(self):
        self.rng = random.Random(self.seed)
        if not self.pilots:
            self.pilots = [[self.random_pilot() for _ in range(256)] for _ in range(4)]
        amplitude = 10 ** (self.crosstalk_db / 20)
        self.crosstalk = [[0j] * 4 for _ in range(4)]
        for victim in range(4):
            for other in range(4):
                if other != victim:
                    self.crosstalk[victim][other] = cmath.rect(amplitude, self.rng.uniform(0, 2 * math.pi))
        previous = 10 ** (self.previous_crosstalk_db / 20)
        self.previous_crosstalk = [cmath.rect(previous, self.rng.uniform(0, 2 * math.pi)) for _ in range(4)]

    def random_pilot(self):
        """A point of the constellation in use, in pilot units (sample / 16)."""
        return self.random_point() / 16

    def pilot_words(self):
        """Pilot RAM contents: streams 0 and 1 in RAM 0, 2 and 3 in RAM 1."""
        def half(value):
            return ((int(value.real) & 0xFF) << 8) | (int(value.imag) & 0xFF)
        rams = []
        for first in (0, 2):
            rams.append([half(self.pilots[first][i]) | (half(self.pilots[first + 1][i]) << 16)
                         for i in range(256)])
        return rams

    def random_point(self):
        bits = self.qam_order + 1
        levels = [decision_level((index << (12 - bits)) - 2048, bits) for index in range(1 << bits)]
        return complex(128 * self.rng.choice(levels), 128 * self.rng.choice(levels))

    def symbols(self, count):
        """Transmitted symbols (sample units) and marker flags."""
        sent = [[] for _ in range(4)]
        markers = []
        for number in range(count):
            position = number % self.frame_length
            markers.append(int(position == 0))
            for stream in range(4):
                if position < self.preamble:
                    sent[stream].append(16 * self.pilots[stream][position % 256])
                else:
                    sent[stream].append(self.random_point())
        return sent, markers

    def receive(self, sent, markers):
        """Lane words {marker, I, Q} for every symbol."""
        count = len(markers)
        noise = self.gain * 10 ** (-self.snr_db / 20) * math.sqrt(85 * 128 ** 2)
        common = self.start_phase
        drift = self.start_drift
        words = [[] for _ in range(4)]
        for number in range(count):
            common += 2 * math.pi * self.offset_hz / SYMBOL_RATE + self.rng.gauss(0, self.phase_noise_rad)
            drift += math.pi * self.differential_hz / SYMBOL_RATE
            rotation = (cmath.exp(1j * (common + drift)), cmath.exp(1j * (common - drift)))
            for victim in range(4):
                value = rotation[victim >> 1] * sent[victim][number]
                for other in range(4):
                    if other != victim:
                        value += self.crosstalk[victim][other] * rotation[other >> 1] * sent[other][number]
                if number:
                    partner = victim ^ TAP_PARTNER[3]
                    value += self.previous_crosstalk[victim] * rotation[victim >> 1] * sent[partner][number - 1]
                value = self.gain * value + complex(self.rng.gauss(0, noise), self.rng.gauss(0, noise))
                words[victim].append((markers[number] << 24) | (quantize(value.real) << 12) | quantize(value.imag))
        return words


def quantize(value):
    return max(-2048, min(2047, int(math.floor(value + 0.5)))) & 0xFFF
