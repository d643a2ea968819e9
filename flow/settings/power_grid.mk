# Power grid settings

export CFR_STRAP_PITCH = 10.8
export CFR_MESH_PITCH = 5.4
export CFR_MESH_WIDTH = 1.6
export CFR_MACRO_STRAP_PITCH = 2.16
