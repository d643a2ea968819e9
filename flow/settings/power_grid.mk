# Power grid settings

export CFR_STRAP_PITCH = 10.8
export CFR_MESH_PITCH = 10.8
