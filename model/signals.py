import numpy as np

PERIOD = 512
FULL_SCALE = 2048


def multitone(seed=1, band=150, rms=0.5, passes=8, peak=1.6):
    """One period of a multitone with one tone on one side of every bin
    pair 1 .. band, random phases and a clip-and-filter crest reduction."""
    rng = np.random.default_rng(seed)
    bins = np.arange(1, band + 1) * np.where(rng.random(band) < 0.5, 1, -1)
    spectrum = np.zeros(PERIOD, complex)
    spectrum[bins % PERIOD] = np.exp(2j * np.pi * rng.random(band))
    signal = np.fft.ifft(spectrum)

    # clip the envelope at peak times rms, then restore the tone set
    for _ in range(passes):
        signal *= rms / np.sqrt(np.mean(abs(signal) ** 2))
        magnitude = abs(signal)
        clipped = np.where(magnitude > peak * rms, signal * peak * rms / np.maximum(magnitude, 1e-12), signal)
        kept = np.zeros(PERIOD, complex)
        kept[bins % PERIOD] = np.fft.fft(clipped)[bins % PERIOD]
        signal = np.fft.ifft(kept)

    signal *= rms / np.sqrt(np.mean(abs(signal) ** 2))
    return quantize(signal)


def tone(bin_index=37, amplitude=0.7):
    n = np.arange(PERIOD)
    return quantize(amplitude * np.exp(2j * np.pi * bin_index * n / PERIOD))


def constant_envelope(seed=2, amplitude=0.7, band=150):
    """Random phase track with a band-limited derivative, constant amplitude."""
    rng = np.random.default_rng(seed)
    spectrum = np.zeros(PERIOD, complex)
    spectrum[1:band + 1] = np.exp(2j * np.pi * rng.random(band))
    spectrum[-band:] = np.conj(spectrum[1:band + 1][::-1])
    phase = np.real(np.fft.ifft(spectrum))
    phase *= 1.5 / np.std(phase)
    return quantize(amplitude * np.exp(1j * phase))


def quantize(signal):
    i = np.clip(np.floor(signal.real * FULL_SCALE + 0.5), -FULL_SCALE, FULL_SCALE - 1).astype(int)
    q = np.clip(np.floor(signal.imag * FULL_SCALE + 0.5), -FULL_SCALE, FULL_SCALE - 1).astype(int)
    return [(1, int(a), int(b)) for a, b in zip(i, q)]


def as_complex(slots):
    return np.array([i + 1j * q for _, i, q in slots]) / FULL_SCALE
