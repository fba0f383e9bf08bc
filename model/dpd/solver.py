# ============================================================================
# solver.py   Binding of the firmware solver sources
# ============================================================================

import ctypes
import os
import pathlib
import shutil
import subprocess

import numpy as np

REPOSITORY = pathlib.Path(__file__).resolve().parents[2]
SOURCES    = REPOSITORY / "csrc"
CFLAGS     = ["-O2", "-fPIC", "-shared", "-std=c99", "-Wall", "-Wextra", "-Werror"]

UNKNOWNS   = 64
PACKED     = UNKNOWNS * (UNKNOWNS + 1) // 2
FILLED     = 13
SPLINES    = 16


def build_folder():
    folder = pathlib.Path(os.environ.get("DPD_BUILD", REPOSITORY / "build" / "model-loop"))
    folder.mkdir(parents=True, exist_ok=True)
    return folder


def compile_library(name, sources, libraries=()):
    compiler = shutil.which(os.environ.get("CC", "cc"))
    if compiler is None:
        raise RuntimeError("C compiler not found, the C sources cannot be built")
    paths = [SOURCES / source for source in sources]
    headers = list(SOURCES.glob("*.h"))
    target = build_folder() / f"lib{name}.so"
    newest = max(path.stat().st_mtime for path in paths + headers)
    if not target.exists() or target.stat().st_mtime < newest:
        partial = target.with_suffix(f".{os.getpid()}.tmp")
        command = [compiler, *CFLAGS, "-o", str(partial), *map(str, paths), *libraries]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"compiling {name} failed:\n{result.stderr}")
        os.replace(partial, target)
    return ctypes.CDLL(str(target))


# ----------------------------------------------------------------------------
# Firmware solver
# ----------------------------------------------------------------------------

MU            = 32768
NU            = 32768
LAMBDA_SHIFT  = 10
HOLD_SHIFT    = 15
KNOT_MAX      = 33423360

NO_DATA       = 0x01
NOT_DEFINITE  = 0x02
COEF_CLAMPED  = 0x04
NO_GAIN       = 0x08

_firmware = None


class Config(ctypes.Structure):
    _fields_ = [("mu", ctypes.c_int32), ("nu", ctypes.c_int32),
                ("lambda_shift", ctypes.c_int32), ("hold_shift", ctypes.c_int32),
                ("drive_limit", ctypes.c_int32)]


class Result(ctypes.Structure):
    _fields_ = [("gain", ctypes.c_int32 * 2), ("residual", ctypes.c_int32),
                ("held", ctypes.c_uint32 * 2), ("fitted", ctypes.c_int32),
                ("status", ctypes.c_int32)]


class Workspace(ctypes.Structure):
    _fields_ = [("factor", ctypes.c_int32 * (2 * PACKED)), ("rhs", ctypes.c_int64 * (2 * UNKNOWNS)),
                ("step", ctypes.c_int64 * (2 * UNKNOWNS)), ("full", ctypes.c_int32 * (2 * UNKNOWNS)),
                ("exponent", ctypes.c_int8 * UNKNOWNS), ("index", ctypes.c_int8 * UNKNOWNS)]


def firmware():
    global _firmware
    if _firmware is None:
        _firmware = compile_library("dpd_fw", ["solver.c", "spline.c"])
        int64_array = np.ctypeslib.ndpointer(np.int64, flags="C_CONTIGUOUS")
        int32_array = np.ctypeslib.ndpointer(np.int32, flags="C_CONTIGUOUS")
        _firmware.dpd_solve.argtypes = [int64_array, int64_array, ctypes.c_int64,
                                        ctypes.POINTER(Config), int32_array,
                                        ctypes.POINTER(Result), ctypes.POINTER(Workspace)]
        _firmware.dpd_solve.restype = ctypes.c_int
        _firmware.dpd_update_scale.argtypes = [int32_array, int32_array, ctypes.c_int32]
        _firmware.dpd_update_scale.restype = ctypes.c_int
        _firmware.dpd_spline_to_segments.argtypes = [int32_array, int32_array]
        _firmware.dpd_spline_to_segments.restype = ctypes.c_int
    return _firmware


def interleave(re, im, dtype):
    out = np.empty(2 * len(re), dtype=dtype)
    out[0::2] = re
    out[1::2] = im
    return out


def solve(gram_re, gram_im, cross_re, cross_im, ref_energy, coef_re, coef_im,
          mu=MU, nu=NU, lambda_shift=LAMBDA_SHIFT, hold_shift=HOLD_SHIFT, drive_limit=0):
    gram = interleave(gram_re, gram_im, np.int64)
    cross = interleave(cross_re, cross_im, np.int64)
    coef = interleave(coef_re, coef_im, np.int32)
    if gram.size != 2 * PACKED or cross.size != 2 * UNKNOWNS or coef.size != 2 * UNKNOWNS:
        raise ValueError("Gram, cross terms or coefficients have the wrong size")
    config = Config(mu, nu, lambda_shift, hold_shift, drive_limit)
    result = Result()
    work = Workspace()
    firmware().dpd_solve(gram, cross, int(ref_energy), ctypes.byref(config), coef,
                         ctypes.byref(result), ctypes.byref(work))
    held = np.array([(result.held[u // 32] >> (u % 32)) & 1 for u in range(UNKNOWNS)], dtype=bool)
    full = np.frombuffer(bytes(work.full), dtype=np.int32)
    return {"coef_re": coef[0::2].astype(np.int64), "coef_im": coef[1::2].astype(np.int64),
            "full_re": full[0::2].astype(np.int64), "full_im": full[1::2].astype(np.int64),
            "gain": (result.gain[0], result.gain[1]), "residual": result.residual,
            "held": held, "fitted": result.fitted, "status": result.status}


def update_scale(scale_re, scale_im, gain, nu=NU):
    scale = np.array([scale_re, scale_im], dtype=np.int32)
    clamped = firmware().dpd_update_scale(scale, np.array(gain, dtype=np.int32), nu)
    return int(scale[0]), int(scale[1]), bool(clamped)


def spline_to_segments(spline_re, spline_im):
    spline = interleave(spline_re, spline_im, np.int32)
    if spline.size != 2 * SPLINES:
        raise ValueError("one tap has 16 B-spline coefficients")
    segments = np.zeros(2 * FILLED * 4, dtype=np.int32)
    clamped = firmware().dpd_spline_to_segments(spline, segments)
    segments = segments.reshape(FILLED, 4, 2).astype(np.int64)
    return segments[..., 0], segments[..., 1], clamped
