from .fp32 import fp_add, fp_ge, fp_gt, fp_le, fp_mul, fp_sub, is_nan, is_zero


def axis_select(k):
    return 2 if k == 3 else k


def triangle_test(ray, A, B, C, kx, ky, kz):
    kx = axis_select(kx)
    ky = axis_select(ky)
    kz = axis_select(kz)
    sx, sy, sz = ray.shear

    # Translate and shear
    sheared = []
    for vertex in (A, B, C):
        x = fp_sub(vertex[kx], ray.origin[kx])
        y = fp_sub(vertex[ky], ray.origin[ky])
        z = fp_sub(vertex[kz], ray.origin[kz])
        sheared.append((fp_sub(x, fp_mul(sx, z)), fp_sub(y, fp_mul(sy, z)), fp_mul(sz, z)))
    (ax, ay, az), (bx, by, bz), (cx, cy, cz) = sheared

    # Edge functions
    u = fp_sub(fp_mul(cx, by), fp_mul(cy, bx))
    v = fp_sub(fp_mul(ax, cy), fp_mul(ay, cx))
    w = fp_sub(fp_mul(bx, ay), fp_mul(by, ax))

    # Determinant and distance
    det = fp_add(fp_add(u, v), w)
    t = fp_add(fp_add(fp_mul(u, az), fp_mul(v, bz)), fp_mul(w, cz))
    p = fp_mul(ray.tmax, det)

    # Hit decision
    inside = (fp_ge(u, 0) and fp_ge(v, 0) and fp_ge(w, 0)) or (fp_le(u, 0) and fp_le(v, 0) and fp_le(w, 0))
    hit = False
    if inside and not is_zero(det) and not is_nan(det):
        if fp_gt(det, 0):
            hit = fp_ge(t, 0) and fp_le(t, p)
        else:
            hit = fp_le(t, 0) and fp_ge(t, p)
    return dict(hit=hit, T=t, det=det, U=u, V=v)
