"""Bit-exact model of the tracker subsystem."""

from .trk_model import (
    ADMISSION_LIMIT, BACK_BORDER, BACK_MISMATCH, BAND_OVERWRITE, CANDIDATE_DTYPE,
    FLAG_BAND_OVERWRITE, FLAG_LINK_LOST, FLAG_MEMORY_ERROR, FLAG_OVERLOAD,
    IMAGE_EDGE, LINK_LOST, LOW_TEXTURE, MEMORY_ERROR, NEW, NOT_UNIQUE, OVERLOAD,
    SEARCH_BORDER, SEARCH_RADIUS, STATUS_NAMES, TRACKED,
    Camera, Level, ListRing, Pyramid, TrackList,
    cell_candidates, cell_index, census, decode_header, decode_record, harris,
    make_header, make_record, match_track, match_tracks, pyramid, strength_key,
    stripe_key, track_result,
    CAMERA_BYTES, COARSE_OFFSET, TRACK_PATCH_OFFSET, CANDIDATE_OFFSET,
    LIST_RING_OFFSET, LIST_SLOT_BYTES, PATCH_SLOT_BYTES,
    camera_base, coarse_image, coarse_offsets, level0, patch_bytes, words_to_bytes,
)
