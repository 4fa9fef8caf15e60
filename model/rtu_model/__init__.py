from .box import box_test
from .fp32 import fp_add, fp_eq, fp_le, fp_lt, fp_mul, fp_sub, from_float, next_up_ftz, to_float, widen2
from .node import node_test
from .triangle import triangle_test
from .words import Ray, make_ray
