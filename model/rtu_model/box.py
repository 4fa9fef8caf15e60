from .fp32 import POS_INF, fp_gt, fp_le, fp_lt, fp_mul, fp_sub, is_nan, sign_of, widen2


def slab(lo, hi, origin, inverse):
    near = fp_mul(fp_sub(lo, origin), inverse)
    far = fp_mul(fp_sub(hi, origin), inverse)
    if sign_of(inverse):
        near, far = far, near
    return near, widen2(far)


def box_test(ray, box, slab_function=slab):
    nears = []
    fars = []
    for axis in range(3):
        near, far = slab_function(box[axis], box[axis + 3], ray.origin[axis], ray.inverse[axis])
        nears.append(near)
        fars.append(far)

    # Entry and exit
    entry = 0
    for near in nears:
        if not is_nan(near) and fp_gt(near, entry):
            entry = near
    exit_distance = POS_INF if is_nan(ray.tmax) else ray.tmax
    for far in fars:
        if not is_nan(far) and fp_lt(far, exit_distance):
            exit_distance = far

    return fp_le(entry, exit_distance), entry
